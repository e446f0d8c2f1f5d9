// Event counter
module lke_event_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  event_valid,
  output logic [31:0] count
);

  logic [2:0] increment;

  // Add up to four events a cycle
  assign increment = 3'(event_valid[0]) + 3'(event_valid[1]) + 3'(event_valid[2]) + 3'(event_valid[3]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 32'd0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
