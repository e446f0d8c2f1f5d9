// Trunk register
module lke_trunk_register #(
  parameter int WIDTH = 45
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // Gate the payload on valid
  lke_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (valid_in),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
