// Deferred grant queue
module lke_deferred_queue (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       immediate_valid,
  input  logic       deferred_valid,
  input  logic [7:0] deferred_context,
  input  logic       acquire_issue,
  input  logic       release_issue,
  output logic       deliver_valid,
  output logic [7:0] deliver_context,
  output logic       throttle_open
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

  localparam int DEPTH = 16;
  localparam int WAIT_BOUND = 8;

  logic [DEPTH-1:0][7:0] context_q;
  logic [3:0]            read_q;
  logic [3:0]            write_q;
  logic [4:0]            count_q;
  logic                  queue_empty;
  logic                  bypass;
  logic                  push;
  logic                  pop;

  // Response slots of the acquire port and releases in flight
  logic [6:0]            acquire_slots_q;
  logic [6:0]            release_slots_q;
  logic [2:0]            empty_slots_q;
  logic [2:0]            releases_in_flight_q;

  assign queue_empty = (count_q == 5'd0);
  assign bypass = deferred_valid && !immediate_valid && queue_empty;
  assign pop = !immediate_valid && !queue_empty;
  assign push = deferred_valid && !bypass;

  // Offer a grant whenever the port has no immediate response
  assign deliver_valid = !immediate_valid && (!queue_empty || deferred_valid);
  assign deliver_context = queue_empty ? deferred_context : context_q[read_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q <= 4'd0;
      write_q <= 4'd0;
      count_q <= 5'd0;
    end else begin
      if (push) begin
        write_q <= write_q + 4'd1;
      end
      if (pop) begin
        read_q <= read_q + 4'd1;
      end
      count_q <= count_q + 5'(push) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      context_q[write_q] <= deferred_context;
    end
  end

  // Follow issue slots until their responses reach the hub
  logic [2:0]            empty_slots_taken;
  logic [2:0]            empty_slots_left;
  logic [2:0]            releases_issued;
  logic [2:0]            releases_held;

  // Prepare both counts, so issue only selects
  assign empty_slots_taken = empty_slots_q - 3'(!acquire_slots_q[6]);
  assign empty_slots_left = empty_slots_taken + 3'd1;
  assign releases_held = releases_in_flight_q - 3'(release_slots_q[6]);
  assign releases_issued = releases_held + 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acquire_slots_q <= 7'd0;
      release_slots_q <= 7'd0;
      empty_slots_q <= 3'd7;
      releases_in_flight_q <= 3'd0;
    end else begin
      acquire_slots_q <= {acquire_slots_q[5:0], acquire_issue};
      release_slots_q <= {release_slots_q[5:0], release_issue};
      empty_slots_q <= acquire_issue ? empty_slots_taken : empty_slots_left;
      releases_in_flight_q <= release_issue ? releases_issued : releases_held;
    end
  end

  // Hold each queued grant to an empty slot in flight, and keep room for every release
  assign throttle_open = ({2'd0, empty_slots_q} >= count_q)
                      && (({1'b0, count_q} + {3'd0, releases_in_flight_q}) <= 6'(DEPTH - 1));

  // Stamp entries for the order and wait checks
  logic [4:0]            cycle_q;
  logic [4:0]            push_sequence_q;
  logic [4:0]            pop_sequence_q;
  logic [DEPTH-1:0][4:0] stamp_q;
  logic [DEPTH-1:0][4:0] sequence_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_q <= 5'd0;
      push_sequence_q <= 5'd0;
      pop_sequence_q <= 5'd0;
    end else begin
      cycle_q <= cycle_q + 5'd1;
      if (push) begin
        push_sequence_q <= push_sequence_q + 5'd1;
      end
      if (pop) begin
        pop_sequence_q <= pop_sequence_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      stamp_q[write_q] <= cycle_q;
      sequence_q[write_q] <= push_sequence_q;
    end
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) (push && !pop) |-> (count_q < 5'(DEPTH)));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) pop |-> (sequence_q[read_q] == pop_sequence_q));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !queue_empty |-> ((cycle_q - stamp_q[read_q]) <= 5'(WAIT_BOUND)));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) count_q <= ({2'd0, empty_slots_q} + 5'd1));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) immediate_valid == acquire_slots_q[6]);

endmodule
