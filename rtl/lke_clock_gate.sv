// Clock gate wrapper
module lke_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  if (DRIVE == 1) begin : gen_x1
    ICGx1_ASAP7_75t_R u_cell (
      .ENA  (enable),
      .SE   (scan_en),
      .CLK  (clk),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 2) begin : gen_x2
    ICGx2_ASAP7_75t_R u_cell (
      .ENA  (enable),
      .SE   (scan_en),
      .CLK  (clk),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 4) begin : gen_x4
    ICGx4_ASAP7_75t_R u_cell (
      .ENA  (enable),
      .SE   (scan_en),
      .CLK  (clk),
      .GCLK (gated_clk)
    );
  end else begin : gen_unknown
    $error("lke_clock_gate: DRIVE must be 1, 2 or 4");
  end

endmodule
