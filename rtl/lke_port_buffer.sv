// Request port buffer
module lke_port_buffer #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        open_next,
  input  logic        push,
  input  logic [2:0]  push_opcode,
  input  logic        push_lock_point,
  input  logic [7:0]  push_context,
  input  logic [30:0] push_hash,
  input  logic        pop,
  output logic        ready,
  output logic        head_valid,
  output logic        head_load,
  output logic        head_try,
  output logic [7:0]  head_context,
  output logic [30:0] head_hash,
  output logic        accepted,
  output logic        malformed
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

  localparam bit ACQUIRE_PORT = (PORT < 2);
  localparam bit LOCK_POINT = PORT[0];
  localparam logic [2:0] OPCODE_ACQUIRE = 3'b001;
  localparam logic [2:0] OPCODE_TRY_ACQUIRE = 3'b010;
  localparam logic [2:0] OPCODE_RELEASE = 3'b011;
  localparam int WIDTH = 40;

  logic [1:0]            count_q;
  logic                  read_q;
  logic                  write_q;
  logic                  ready_q;
  logic [WIDTH-1:0]      push_data;
  logic                  push_try;
  logic                  push_malformed;
  logic [1:0]            count_next;
  logic                  ready_next;
  logic [WIDTH-1:0]      head_data;

  // Map the opcode onto the port
  always_comb begin
    if (ACQUIRE_PORT) begin
      push_try = (push_opcode == OPCODE_TRY_ACQUIRE);
      push_malformed = ((push_opcode != OPCODE_ACQUIRE) && (push_opcode != OPCODE_TRY_ACQUIRE))
                    || (push_lock_point != LOCK_POINT);
    end else begin
      push_try = 1'b0;
      push_malformed = (push_opcode != OPCODE_RELEASE) || (push_lock_point != LOCK_POINT);
    end
  end

  assign push_data = {push_try, push_context, push_hash};

  // Gate each entry on its write, so the input sees no enable mux and the late pop never steers the data
  logic [1:0] entry_clk;

  logic [WIDTH-1:0] entry_data [2];

  for (genvar i = 0; i < 2; i++) begin : entry
    logic [WIDTH-1:0] data_q;

    lke_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push && (write_q == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data_q <= push_data;
    end

    assign entry_data[i] = data_q;
  end

  // Prepare every outcome from the flops, so push and pop only select
  always_comb begin
    case ({push, pop})
      2'b10:   count_next = count_q + 2'd1;
      2'b01:   count_next = count_q - 2'd1;
      default: count_next = count_q;
    endcase
  end

  always_comb begin
    case ({push, pop})
      2'b10:   ready_next = (count_q == 2'd0);
      2'b01:   ready_next = 1'b1;
      default: ready_next = (count_q != 2'd2);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= 2'd0;
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      count_q <= count_next;
      read_q <= read_q ^ pop;
      write_q <= write_q ^ push;
    end
  end

  // Fold reset and bank sweep into the ready flop, so the pin sees one flop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= open_next && ready_next;
    end
  end

  // Mark a request that reaches the head
  assign head_load = (push && ((count_q == 2'd0) || ((count_q == 2'd1) && pop)))
                  || (pop && (count_q == 2'd2));

  // Register acceptance events for the counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted <= 1'b0;
      malformed <= 1'b0;
    end else begin
      accepted <= push;
      malformed <= push && push_malformed;
    end
  end

  assign ready = ready_q;
  assign head_valid = (count_q != 2'd0);
  assign head_data = entry_data[read_q];
  assign head_try = head_data[39];
  assign head_context = head_data[38:31];
  assign head_hash = head_data[30:0];

  // Check the handshake
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) push |-> (count_q != 2'd2));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) pop |-> (count_q != 2'd0));

endmodule
