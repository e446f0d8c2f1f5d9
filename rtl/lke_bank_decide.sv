// Lock state decision
module lke_bank_decide (
  input  logic            valid,
  input  logic [1:0]      operation,
  input  logic            lock_point,
  input  logic [7:0]      packet_context,
  input  logic [19:0]     tag,
  input  logic [3:0]      way_valid,
  input  logic [3:0]      way_waiter,
  input  logic [3:0]      way_lock_match,
  input  logic [3:0]      way_same_owner,
  input  logic [3:0]      way_parity_error,
  input  logic [3:0]      way_free,
  input  logic [3:0]      way_lost,
  input  logic [3:0][7:0] way_owner,
  input  logic [3:0]      way_rewritten,
  input  logic            rewritten_valid,
  input  logic            rewritten_waiter,
  input  logic            rewritten_parity_error,
  input  logic            has_waiters,
  input  logic            more_waiters,
  input  logic [7:0]      oldest_waiter,
  input  logic [7:0]      waiters_owner,
  input  logic            after_reset,
  input  logic            wait_list_full,
  input  logic            inject_pending,
  input  logic [19:0]     period,
  output logic [1:0]      response_code,
  output logic            release_error,
  output logic            parity_error,
  output logic            park,
  output logic            handoff,
  output logic [7:0]      held_owner,
  output logic [3:0]      entry_write,
  output logic [31:0]     entry,
  output logic            inject_applied
);

  localparam logic [1:0]  GRANT = 2'b00;
  localparam logic [1:0]  STALL = 2'b10;
  localparam logic [1:0]  RECIRC = 2'b11;

  logic        rewritten_free;
  logic        rewritten_lost;
  logic [3:0]  parity_now;
  logic [3:0]  hit;
  logic [3:0]  free;
  logic [3:0]  lost;
  logic [3:0]  lowest_free;
  logic [3:0]  lowest_lost;
  logic [7:0]  hit_owner;
  logic        checked;
  logic        acquire;
  logic        try_acquire;
  logic        release_op;
  logic        held;
  logic        held_same;
  logic        held_waiter;
  logic        any_lost;
  logic        any_free;
  logic        grant_again;
  logic        allocate;
  logic        owner_release;
  logic        missing_release;
  logic        recovery_release;
  logic        lost_release;
  logic        free_handoff;
  logic        release_blocked;
  logic        entry_valid;
  logic [7:0]  entry_owner;
  logic        entry_waiter;
  logic [30:0] entry_body;
  logic        owner_parity;
  logic        valid_parity;
  logic        body_parity;

  // Merge the write of the operation just ahead
  // Its valid entries belong to another lock, so a rewritten way is never a hit.
  // A lost entry it wrote is stamped with the current period, so it is never expired.
  assign rewritten_free = !rewritten_valid && !rewritten_waiter;
  assign rewritten_lost = !rewritten_valid && rewritten_waiter;
  assign parity_now     = (way_rewritten & {4{rewritten_parity_error}}) | (~way_rewritten & way_parity_error);
  assign free           = (way_rewritten & {4{rewritten_free}}) | (~way_rewritten & way_free);
  assign lost           = (way_rewritten & {4{rewritten_lost}}) | (~way_rewritten & way_lost);
  assign hit            = ~way_rewritten & way_valid & way_lock_match;

  // Pick the lowest ways
  assign lowest_free = free & (~free + 4'd1);
  assign lowest_lost = lost & (~lost + 4'd1);

  // Select the owner of the held lock
  always_comb begin
    hit_owner = '0;
    for (int way = 0; way < 4; way++) begin
      hit_owner = hit_owner | ({8{hit[way]}} & way_owner[way]);
    end
  end

  // Classify the operation
  assign parity_error  = valid && (parity_now != 4'd0);
  assign checked       = valid && (parity_now == 4'd0);
  assign acquire       = !operation[1];
  assign try_acquire   = !operation[1] && operation[0];
  assign release_op    = operation[1];
  assign held          = hit != 4'd0;
  assign held_same     = (hit & way_same_owner) != 4'd0;
  assign held_waiter   = (hit & way_waiter) != 4'd0;
  assign any_lost      = lost != 4'd0;
  assign any_free      = free != 4'd0;

  // Apply the lock state table
  // A release that misses its lock recovers a lost way only when it can come from the lock's owner. With
  // waiters parked it must come from the context that they wait behind. Without them it must come after
  // the hold limit since the core reset, because a packet that held a lock before the reset may still
  // release it. A release that finds neither its lock nor a lost way hands the lock to its waiters in a
  // free way.
  assign grant_again      = checked && acquire && held_same;
  assign allocate         = checked && acquire && !held && !any_lost && any_free;
  assign park             = checked && acquire && !try_acquire && held && !held_same && !wait_list_full;
  assign owner_release    = checked && release_op && held_same;
  assign missing_release  = checked && release_op && !held;
  assign recovery_release = missing_release && (has_waiters ? (packet_context == waiters_owner) : !after_reset);
  assign lost_release     = recovery_release && any_lost;
  assign free_handoff     = recovery_release && !any_lost && any_free && has_waiters;
  assign release_blocked  = recovery_release && !any_lost && !any_free && has_waiters;
  assign handoff         = ((owner_release && held_waiter) || lost_release || free_handoff) && has_waiters;
  assign release_error   = checked && release_op && !held_same;

  // Choose the response
  always_comb begin
    if (parity_error) begin
      response_code = RECIRC;
    end else if (release_blocked) begin
      response_code = RECIRC;
    end else if (release_op || grant_again || allocate) begin
      response_code = GRANT;
    end else if (park) begin
      response_code = STALL;
    end else begin
      response_code = RECIRC;
    end
  end

  // Choose the ways to write
  // A parity error also restamps the lost ways of its set, so that no lost way expires while a lock
  // granted before the newest error in the set may still be held.
  always_comb begin
    if (parity_error) begin
      entry_write = parity_now | lost;
    end else if (allocate || free_handoff) begin
      entry_write = lowest_free;
    end else if (lost_release) begin
      entry_write = lowest_lost;
    end else if (park || owner_release) begin
      entry_write = hit;
    end else begin
      entry_write = 4'd0;
    end
  end

  // Build the new entry
  // A lost entry keeps the period count in its tag field, from which it expires.
  assign entry_valid    = allocate || park || handoff;
  assign entry_owner    = handoff ? oldest_waiter : (park ? hit_owner : packet_context);
  assign held_owner     = hit_owner;
  assign entry_waiter   = park || (handoff && more_waiters) || (allocate && has_waiters);
  assign inject_applied = inject_pending && entry_valid;

  always_comb begin
    if (parity_error) begin
      entry_body = {1'b0, period, 8'd0, 1'b0, 1'b1};
    end else if (entry_valid) begin
      entry_body = {1'b1, tag, entry_owner, lock_point, entry_waiter};
    end else begin
      entry_body = '0;
    end
  end

  // Compute the parity of each kind of entry
  // Each body's parity is formed before the late selects, so the XOR tree stays off the loop through the way merge.
  assign owner_parity = handoff ? ^oldest_waiter : (park ? ^hit_owner : ^packet_context);
  assign valid_parity = !(^{tag, lock_point}) ^ owner_parity ^ entry_waiter;

  always_comb begin
    if (parity_error) begin
      body_parity = !(^period);
    end else if (entry_valid) begin
      body_parity = valid_parity;
    end else begin
      body_parity = 1'b0;
    end
  end

  // Inject by inverting the even parity bit
  assign entry = {entry_body, body_parity ^ inject_applied};

endmodule
