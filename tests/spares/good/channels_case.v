module spares_case (clk,
    d,
    q,
    scan_en,
    scan_in,
    z);
 input clk;
 input d;
 output q;
 input scan_en;
 input scan_in;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire spare_00_zero_0;
 wire spare_00_zero_1;
 wire spare_01_zero_0;
 wire spare_01_zero_1;

 INVx1_ASAP7_75t_R _10_ (.A(d),
    .Y(n1));
 TIELOx1_ASAP7_75t_R _11_ (.L(n5));
 NAND2x1_ASAP7_75t_R _12_ (.A(n4),
    .B(n5),
    .Y(z));
 SDFHx1_ASAP7_75t_R spare_00_flop_0 (.CLK(spare_00_zero_1),
    .D(spare_00_zero_1),
    .SE(spare_00_zero_1),
    .SI(spare_00_zero_1));
 INVx1_ASAP7_75t_R spare_00_inv_0 (.A(spare_00_zero_0));
 INVx2_ASAP7_75t_R spare_00_inv_1 (.A(spare_00_zero_0));
 NAND2x1_ASAP7_75t_R spare_00_nand2_0 (.A(spare_00_zero_1),
    .B(spare_00_zero_1));
 TIELOx1_ASAP7_75t_R spare_00_tie_0 (.L(spare_00_zero_0));
 TIELOx1_ASAP7_75t_R spare_00_tie_1 (.L(spare_00_zero_1));
 SDFHx1_ASAP7_75t_R spare_01_flop_0 (.CLK(spare_01_zero_1),
    .D(spare_01_zero_1),
    .SE(spare_01_zero_1),
    .SI(spare_01_zero_1));
 INVx1_ASAP7_75t_R spare_01_inv_0 (.A(spare_01_zero_0));
 INVx2_ASAP7_75t_R spare_01_inv_1 (.A(spare_01_zero_0));
 NAND2x1_ASAP7_75t_R spare_01_nand2_0 (.A(spare_01_zero_1),
    .B(spare_01_zero_1));
 TIELOx1_ASAP7_75t_R spare_01_tie_0 (.L(spare_01_zero_0));
 TIELOx1_ASAP7_75t_R spare_01_tie_1 (.L(spare_01_zero_1));
 DFFHQNx1_ASAP7_75t_R \u_control.busy_reg  (.CLK(clk),
    .D(n2),
    .QN(n3));
 SDFHx1_ASAP7_75t_R \u_control.state_reg  (.CLK(clk),
    .QN(n2),
    .D(n1),
    .SE(scan_en),
    .SI(scan_in));
 fakeregfile_128x64 u_table ();
 DHLx1_ASAP7_75t_R \u_data.hold_latch  (.CLK(clk),
    .D(n4),
    .Q(q));
 SDFHx1_ASAP7_75t_R \u_data.word_reg  (.CLK(clk),
    .QN(n4),
    .D(n3),
    .SE(scan_en),
    .SI(n2));
endmodule
