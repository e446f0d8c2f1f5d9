// Wait list
module lke_wait_list (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [28:0] search_lock,
  output logic [31:0] search_match,
  output logic [31:0] search_oldest,
  output logic        search_more,
  output logic [7:0]  search_oldest_context,
  output logic [7:0]  search_owner,
  output logic        full,
  input  logic        park,
  input  logic [28:0] park_lock,
  input  logic [7:0]  park_context,
  input  logic [7:0]  park_owner,
  input  logic        handoff,
  input  logic [7:0]  handoff_owner,
  input  logic [31:0] lock_waiters,
  input  logic [31:0] lock_oldest
);

  // Assertion guard
  // The checks start once the reset has been seen, because the state before it is arbitrary. Only the
  // assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  logic [31:0]       entry_valid;
  logic [31:0]       rank_zero;
  logic [31:0][4:0]  entry_rank;
  logic [31:0][28:0] entry_lock;
  logic [31:0][7:0]  entry_context;
  logic [31:0][7:0]  entry_owner;
  logic [31:0]       free_slot;
  logic [31:0]       load;
  logic [31:0]       leave;
  logic [31:0]       advance;
  logic [5:0]        park_rank;

  // Take the lowest free slot
  assign full      = &entry_valid;
  assign free_slot = ~entry_valid & (entry_valid + 32'd1);
  assign load      = {32{park}} & free_slot;
  assign leave     = {32{handoff}} & lock_oldest;
  assign advance   = {32{handoff}} & lock_waiters & ~lock_oldest;

  // Rank a new waiter behind those of its lock
  // The count runs in the decide stage because it only feeds rank data, which keeps it out of the search path.
  always_comb begin
    park_rank = '0;
    for (int slot = 0; slot < 32; slot++) begin
      park_rank = park_rank + {5'd0, lock_waiters[slot]};
    end
  end

  // Search for the lock
  always_comb begin
    search_more = 1'b0;
    search_oldest_context = '0;
    search_owner = '0;
    for (int slot = 0; slot < 32; slot++) begin
      rank_zero[slot] = entry_rank[slot] == 5'd0;
      search_match[slot] = entry_valid[slot] && (entry_lock[slot] == search_lock);
      search_oldest[slot] = search_match[slot] && rank_zero[slot];
      search_more = search_more || (search_match[slot] && (entry_rank[slot] == 5'd1));
      search_oldest_context = search_oldest_context | ({8{search_oldest[slot]}} & entry_context[slot]);
      search_owner = search_owner | ({8{search_oldest[slot]}} & entry_owner[slot]);
    end
  end

  // Store the entries
  // The lock and context of an entry change only when a waiter parks in it, so they sit behind a clock gate.
  for (genvar slot = 0; slot < 32; slot++) begin : gen_slot
    logic        gated_clk;
    logic        valid;
    logic [4:0]  rank;
    logic [28:0] lock;
    logic [7:0]  packet_context;
    logic [7:0]  owner;

    lke_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[slot]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lock <= park_lock;
      packet_context <= park_context;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (load[slot]) begin
        valid <= 1'b1;
      end else if (leave[slot]) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load[slot]) begin
        rank <= park_rank[4:0];
      end else if (advance[slot]) begin
        rank <= rank - 5'd1;
      end
    end

    // Track the owner that the waiter waits behind
    // A release that misses its lock hands it over only when it comes from this owner.
    always_ff @(posedge clk) begin
      if (load[slot]) begin
        owner <= park_owner;
      end else if (advance[slot]) begin
        owner <= handoff_owner;
      end
    end

    assign entry_valid[slot]   = valid;
    assign entry_rank[slot]    = rank;
    assign entry_lock[slot]    = lock;
    assign entry_context[slot] = packet_context;
    assign entry_owner[slot]   = owner;
  end

  // Check the list invariants
  park_has_room: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    park |-> !full && (park_rank < 6'd32));

  handoff_has_oldest: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    handoff |-> (lock_oldest != 32'd0) && ((lock_oldest & (lock_oldest - 32'd1)) == 32'd0));

  handoff_entries_valid: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    handoff |-> ((lock_waiters & ~entry_valid) == 32'd0) && ((lock_oldest & ~lock_waiters) == 32'd0));

  rank_stays_positive: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    (advance & rank_zero) == 32'd0);

endmodule
