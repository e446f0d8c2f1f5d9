// Core counters and status
module lke_core_registers (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [3:0]      response_valid,
  input  logic [3:0][1:0] response_code,
  input  logic [3:0]      release_error,
  input  logic [3:0]      parity_error,
  input  logic [3:0]      accepted,
  input  logic [3:0]      malformed,
  input  logic [5:0]      occupancy,
  input  logic [7:0]      bank_init_done,
  input  logic [7:0]      bank_inject_taken,
  input  logic            status_clear,
  input  logic            counter_clear,
  input  logic            inject_arm,
  input  logic [2:0]      inject_bank,
  input  logic [1:0]      inject_generation,
  output logic            engine_ready,
  output logic            parity_sticky,
  output logic [7:0]      bank_inject_parity,
  output logic            bank_inject_generation,
  output logic            inject_taken,
  output logic [1:0]      inject_taken_generation,
  output logic [31:0]     grant_count,
  output logic [31:0]     deferred_count,
  output logic [31:0]     stall_count,
  output logic [31:0]     recirc_count,
  output logic [31:0]     request_error_count,
  output logic [31:0]     release_error_count,
  output logic [31:0]     parity_error_count,
  output logic [31:0]     accept_count,
  output logic [5:0]      peak_occupancy
);

  localparam logic [1:0] CODE_GRANT = 2'b00;
  localparam logic [1:0] CODE_DEFERRED = 2'b01;
  localparam logic [1:0] CODE_STALL = 2'b10;
  localparam logic [1:0] CODE_RECIRC = 2'b11;

  logic       init_done;
  logic       counter_reset_n;
  logic [3:0] grant_event;
  logic [3:0] deferred_event;
  logic [3:0] stall_event;
  logic [3:0] recirc_event;

  // Sort delivered responses by code
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_event[p] = response_valid[p] && (response_code[p] == CODE_GRANT);
      deferred_event[p] = response_valid[p] && (response_code[p] == CODE_DEFERRED);
      stall_event[p] = response_valid[p] && (response_code[p] == CODE_STALL);
      recirc_event[p] = response_valid[p] && (response_code[p] == CODE_RECIRC);
    end
  end

  lke_event_counter u_grant_counter (
    .clk         (clk),
    .reset_n     (counter_reset_n),
    .event_valid (grant_event),
    .count       (grant_count)
  );

  lke_event_counter u_deferred_counter (
    .clk         (clk),
    .reset_n     (counter_reset_n),
    .event_valid (deferred_event),
    .count       (deferred_count)
  );

  lke_event_counter u_stall_counter (
    .clk         (clk),
    .reset_n     (counter_reset_n),
    .event_valid (stall_event),
    .count       (stall_count)
  );

  lke_event_counter u_recirc_counter (
    .clk         (clk),
    .reset_n     (counter_reset_n),
    .event_valid (recirc_event),
    .count       (recirc_count)
  );

  lke_event_counter u_request_error_counter (
    .clk         (clk),
    .reset_n     (counter_reset_n),
    .event_valid (malformed),
    .count       (request_error_count)
  );

  lke_event_counter u_release_error_counter (
    .clk         (clk),
    .reset_n     (counter_reset_n),
    .event_valid (release_error),
    .count       (release_error_count)
  );

  lke_event_counter u_parity_error_counter (
    .clk         (clk),
    .reset_n     (counter_reset_n),
    .event_valid (parity_error),
    .count       (parity_error_count)
  );

  lke_event_counter u_accept_counter (
    .clk         (clk),
    .reset_n     (counter_reset_n),
    .event_valid (accepted),
    .count       (accept_count)
  );

  // Keep the largest scoreboard occupancy
  always_ff @(posedge clk) begin
    if (!counter_reset_n) begin
      peak_occupancy <= 6'd0;
    end else if (occupancy > peak_occupancy) begin
      peak_occupancy <= occupancy;
    end
  end

  // Wait for every bank's sweep
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= (bank_init_done == 8'hFF);
    end
  end

  assign engine_ready = init_done && reset_n;

  // Clear the sticky bit once per write, since the write lasts two core cycles
  logic status_clear_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_clear_seen <= 1'b0;
      parity_sticky <= 1'b0;
    end else begin
      status_clear_seen <= status_clear;
      if (parity_error != 4'd0) begin
        parity_sticky <= 1'b1;
      end else if (status_clear && !status_clear_seen) begin
        parity_sticky <= 1'b0;
      end
    end
  end

  // Clear the counters and the peak once per write, one core cycle after the write reaches the core
  logic counter_clear_seen;
  logic counter_clear_pulse;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_clear_seen <= 1'b0;
      counter_clear_pulse <= 1'b0;
    end else begin
      counter_clear_seen <= counter_clear;
      counter_clear_pulse <= counter_clear && !counter_clear_seen;
    end
  end

  assign counter_reset_n = reset_n && !counter_clear_pulse;

  // Delay the write generation of the arm along its path to the banks and back
  // A take reaches bank_inject_taken five edges after bank_inject_parity presented the arm that it took
  // (trunk, bank input, decide, bank output, trunk), so the AXI side can tell that arm from a later write.
  logic [4:0][1:0] presented_generation;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      presented_generation <= '0;
    end else begin
      presented_generation <= {presented_generation[3:0], inject_generation};
    end
  end

  // Send the arm's generation with its level, so that a bank can tell a new arm from the one that it took
  assign bank_inject_generation = presented_generation[0][0];

  // Record the take of the current arm for the AXI side, which clears the arm when it sees it
  // A take carries the generation that was presented with the arm it took. A take of the current generation
  // ends the arm's level at once and stands until the AXI side writes another generation, which it sees at
  // its next edge. A take of an arm that a later write has replaced clears nothing.
  logic take_of_current;
  logic taken_current;

  assign take_of_current = (bank_inject_taken != 8'd0) && (presented_generation[4] == inject_generation);
  assign taken_current = inject_taken && (inject_taken_generation == inject_generation);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_taken <= 1'b0;
      inject_taken_generation <= 2'd0;
      bank_inject_parity <= 8'd0;
    end else begin
      inject_taken <= take_of_current || taken_current;
      if (take_of_current) begin
        inject_taken_generation <= presented_generation[4];
      end
      for (int b = 0; b < 8; b++) begin
        bank_inject_parity[b] <= inject_arm && (inject_bank == 3'(b)) && !take_of_current && !taken_current;
      end
    end
  end

endmodule
