// Reset synchronizer
module lke_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_next_n,
  output logic reset_n
);

  logic stage1_n;
  logic stage2_n;
  logic reset_register_n;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Register the domain reset
  always_ff @(posedge clk) begin
    reset_register_n <= stage2_n;
  end

  assign reset_next_n = stage2_n;
  assign reset_n = reset_register_n;

endmodule
