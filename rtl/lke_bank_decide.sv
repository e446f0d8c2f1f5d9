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
  input  logic [3:0][7:0] way_owner,
  input  logic [3:0]      way_rewritten,
  input  logic            rewritten_valid,
  input  logic            rewritten_waiter,
  input  logic            rewritten_parity_error,
  input  logic            has_waiters,
  input  logic            more_waiters,
  input  logic [7:0]      oldest_waiter,
  input  logic            wait_list_full,
  input  logic            inject_pending,
  output logic [1:0]      response_code,
  output logic            release_error,
  output logic            parity_error,
  output logic            park,
  output logic            handoff,
  output logic [3:0]      entry_write,
  output logic [31:0]     entry,
  output logic            inject_applied
);

  localparam logic [1:0]  GRANT = 2'b00;
  localparam logic [1:0]  STALL = 2'b10;
  localparam logic [1:0]  RECIRC = 2'b11;
  localparam logic [30:0] LOST_BODY = 31'h0000_0001;

  logic [3:0]  valid_now;
  logic [3:0]  waiter_now;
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
  logic        lost_release;
  logic        entry_valid;
  logic [7:0]  entry_owner;
  logic        entry_waiter;
  logic [30:0] entry_body;

  // Merge the write of the operation just ahead
  // Its valid entries belong to another lock, so a rewritten way is never a hit.
  assign valid_now  = (way_rewritten & {4{rewritten_valid}}) | (~way_rewritten & way_valid);
  assign waiter_now = (way_rewritten & {4{rewritten_waiter}}) | (~way_rewritten & way_waiter);
  assign parity_now = (way_rewritten & {4{rewritten_parity_error}}) | (~way_rewritten & way_parity_error);
  assign hit        = ~way_rewritten & way_valid & way_lock_match;

  // Classify the ways
  assign free        = ~valid_now & ~waiter_now;
  assign lost        = ~valid_now & waiter_now;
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
  assign grant_again   = checked && acquire && held_same;
  assign allocate      = checked && acquire && !held && !any_lost && any_free;
  assign park          = checked && acquire && !try_acquire && held && !held_same && !wait_list_full;
  assign owner_release = checked && release_op && held_same;
  assign lost_release  = checked && release_op && !held && any_lost;
  assign handoff       = ((owner_release && held_waiter) || lost_release) && has_waiters;
  assign release_error = checked && release_op && !held_same;

  // Choose the response
  always_comb begin
    if (parity_error) begin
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
  always_comb begin
    if (parity_error) begin
      entry_write = parity_now;
    end else if (allocate) begin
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
  assign entry_valid    = allocate || park || handoff;
  assign entry_owner    = handoff ? oldest_waiter : (park ? hit_owner : packet_context);
  assign entry_waiter   = park || (handoff && more_waiters);
  assign inject_applied = inject_pending && entry_valid;

  always_comb begin
    if (parity_error) begin
      entry_body = LOST_BODY;
    end else if (entry_valid) begin
      entry_body = {1'b1, tag, entry_owner, lock_point, entry_waiter};
    end else begin
      entry_body = '0;
    end
  end

  // Inject by inverting the even parity bit
  assign entry = {entry_body, (^entry_body) ^ inject_applied};

endmodule
