// Request crossbar and launch registers
module lke_request_crossbar #(
  parameter int WIDTH = 45
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [3:0][WIDTH-1:0] port_request,
  input  logic [7:0][3:0]       bank_grant,
  output logic [7:0]            launch_valid,
  output logic [7:0][WIDTH-1:0] launch_request
);

  logic [7:0][WIDTH-1:0] selected;

  // Select the winner of each bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      selected[b] = '0;
      for (int p = 0; p < 4; p++) begin
        selected[b] = selected[b] | (port_request[p] & {WIDTH{bank_grant[b][p]}});
      end
    end
  end

  // Launch towards the banks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_valid <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        launch_valid[b] <= (bank_grant[b] != 4'd0);
      end
    end
  end

  // Load every cycle, so an idle bank sees zeros
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_request <= '0;
    end else begin
      launch_request <= selected;
    end
  end

endmodule
