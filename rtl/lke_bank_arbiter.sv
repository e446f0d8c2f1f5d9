// Round-robin bank arbiter
module lke_bank_arbiter (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  // Ports at or after the pointer come first
  logic [3:0] priority_mask_q;
  logic [3:0] masked_request;
  logic [3:0] masked_grant;
  logic [3:0] plain_grant;

  assign masked_request = request & priority_mask_q;

  always_comb begin
    masked_grant = 4'd0;
    plain_grant = 4'd0;
    for (int i = 3; i >= 0; i--) begin
      if (masked_request[i]) begin
        masked_grant = 4'd1 << i;
      end
      if (request[i]) begin
        plain_grant = 4'd1 << i;
      end
    end
  end

  assign grant = (masked_request != 4'd0) ? masked_grant : plain_grant;

  // Move the pointer past the winner
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask_q <= 4'b1111;
    end else if (grant != 4'd0) begin
      priority_mask_q <= ~((grant << 1) - 4'd1);
    end
  end

endmodule
