// Response gather and hub response registers
module lke_response_gather (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [7:0]      return_valid,
  input  logic [7:0][1:0] return_code,
  input  logic [7:0]      return_release,
  input  logic [7:0]      return_lock_point,
  input  logic [7:0][7:0] return_context,
  input  logic [7:0][5:0] return_tag,
  input  logic [7:0]      return_release_error,
  input  logic [7:0]      return_parity_error,
  input  logic [7:0]      deferred_valid,
  input  logic [7:0]      deferred_lock_point,
  input  logic [7:0][7:0] deferred_context,
  input  logic [3:0]      issue,
  output logic [3:0]      free_valid,
  output logic [3:0][5:0] free_tag,
  output logic [1:0]      throttle_open,
  output logic [3:0]      response_valid,
  output logic [3:0][9:0] response_data,
  output logic [3:0]      release_error,
  output logic [3:0]      parity_error
);

  // Assertion guard
  // The checks start once the reset has been seen, because the state before it is arbitrary. Only the
  // assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam logic [1:0] CODE_DEFERRED = 2'b01;

  logic [3:0]      immediate_valid;
  logic [3:0][1:0] immediate_code;
  logic [3:0][7:0] immediate_context;
  logic [3:0][5:0] immediate_tag;
  logic [3:0]      immediate_release_error;
  logic [3:0]      immediate_parity_error;
  logic [1:0]      arriving_valid;
  logic [1:0][7:0] arriving_context;
  logic [1:0]      deliver_valid;
  logic [1:0][7:0] deliver_context;

  logic [3:0][7:0] port_hit;
  logic [1:0][7:0] deferred_hit;

  // Route each bank response to its port
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      immediate_code[p] = 2'd0;
      immediate_context[p] = 8'd0;
      immediate_tag[p] = 6'd0;
      immediate_release_error[p] = 1'b0;
      immediate_parity_error[p] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        port_hit[p][b] = return_valid[b] && ({return_release[b], return_lock_point[b]} == 2'(p));
        if (port_hit[p][b]) begin
          immediate_code[p] = immediate_code[p] | return_code[b];
          immediate_context[p] = immediate_context[p] | return_context[b];
          immediate_tag[p] = immediate_tag[p] | return_tag[b];
          immediate_release_error[p] = immediate_release_error[p] | return_release_error[b];
          immediate_parity_error[p] = immediate_parity_error[p] | return_parity_error[b];
        end
      end
      immediate_valid[p] = (port_hit[p] != 8'd0);
    end
  end

  // Route deferred grants to the acquire port of their lock point
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      arriving_context[l] = 8'd0;
      for (int b = 0; b < 8; b++) begin
        deferred_hit[l][b] = deferred_valid[b] && (deferred_lock_point[b] == 1'(l));
        if (deferred_hit[l][b]) begin
          arriving_context[l] = arriving_context[l] | deferred_context[b];
        end
      end
      arriving_valid[l] = (deferred_hit[l] != 8'd0);
    end
  end

  assign free_valid = immediate_valid;
  assign free_tag = immediate_tag;

  // Queue deferred grants behind immediate responses
  for (genvar l = 0; l < 2; l++) begin : deferred_queue
    lke_deferred_queue u_queue (
      .clk              (clk),
      .reset_n          (reset_n),
      .immediate_valid  (immediate_valid[l]),
      .deferred_valid   (arriving_valid[l]),
      .deferred_context (arriving_context[l]),
      .acquire_issue    (issue[l]),
      .release_issue    (issue[l + 2]),
      .deliver_valid    (deliver_valid[l]),
      .deliver_context  (deliver_context[l]),
      .throttle_open    (throttle_open[l])
    );
  end

  // Register the port responses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 4'd0;
      response_data <= '0;
      release_error <= 4'd0;
      parity_error <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (immediate_valid[p]) begin
          response_valid[p] <= 1'b1;
          response_data[p] <= {immediate_code[p], immediate_context[p]};
        end else if ((p < 2) && deliver_valid[p % 2]) begin
          response_valid[p] <= 1'b1;
          response_data[p] <= {CODE_DEFERRED, deliver_context[p % 2]};
        end else begin
          response_valid[p] <= 1'b0;
          response_data[p] <= 10'd0;
        end
        release_error[p] <= immediate_valid[p] && immediate_release_error[p];
        parity_error[p] <= immediate_valid[p] && immediate_parity_error[p];
      end
    end
  end

  // Expect one response per port and one deferred grant per lock point
  for (genvar p = 0; p < 4; p++) begin : port_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) (port_hit[p] & (port_hit[p] - 8'd1)) == 8'd0);
  end

  for (genvar l = 0; l < 2; l++) begin : deferred_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) (deferred_hit[l] & (deferred_hit[l] - 8'd1)) == 8'd0);
  end

endmodule
