// Two-port SRAM wrapper
module lke_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  // Clock each port only in cycles that use it
  // The macro's clock pins draw their full energy at every edge, used or not. A pin loads 25 fF, which
  // needs the x4 gate to keep the edge within the slew limit at the slow corner.
  logic read_clk;
  logic write_clk;

  lke_clock_gate #(.DRIVE(4)) u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  lke_clock_gate #(.DRIVE(4)) u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
