// Lock engine reference model
`timescale 1ns/1ps
package lke_ref_pkg;

  // Response codes
  localparam logic [1:0] CODE_GRANT    = 2'b00;
  localparam logic [1:0] CODE_DEFERRED = 2'b01;
  localparam logic [1:0] CODE_STALL    = 2'b10;
  localparam logic [1:0] CODE_RECIRC   = 2'b11;

  // Request opcodes
  localparam logic [2:0] OPCODE_ACQUIRE = 3'b001;
  localparam logic [2:0] OPCODE_TRY     = 3'b010;
  localparam logic [2:0] OPCODE_RELEASE = 3'b011;

  // Operations as a bank carries them out
  localparam int OP_ACQUIRE = 0;
  localparam int OP_TRY     = 1;
  localparam int OP_RELEASE = 2;

  localparam int NUM_BANKS     = 8;
`ifdef LKE_LARGE_TABLE
  localparam int SET_BITS      = 9;
`else
  localparam int SET_BITS      = 8;
`endif
  localparam int NUM_SETS      = 2 ** SET_BITS;
  localparam int NUM_WAYS      = 4;
  localparam int WAIT_ENTRIES  = 32;

  // Age of a lost way, from the edge that samples the RECIRC that found it to an operation's issue
  localparam int LOST_KEPT_BELOW = 30000;
  localparam int LOST_FREE_FROM  = 32768;

  // First issue edge after a core reset at which a release that misses its lock may free a lost way, counted
  // from edge R, the first clk edge that samples rst_n high. The hold-off is 16 periods of 2,048 cycles from
  // the bank's own reset release, and this edge was measured at the ports (readies at R + 136).
  localparam int HOLD_OFF_EDGES = 32769;

  // Ports in age order
  localparam int PORT_ACQ0 = 0;
  localparam int PORT_ACQ1 = 1;
  localparam int PORT_REL0 = 2;
  localparam int PORT_REL1 = 3;

  typedef struct packed {
    int         op;
    bit         lock_point;
    bit         malformed;
  } decoded_t;

  typedef struct packed {
    bit         lock_point;
    bit [27:0]  lock_hash;
    bit [7:0]   context_id;
    bit [7:0]   owner;
    int         request_id;
  } waiter_t;

  typedef struct packed {
    bit [1:0]   code;
    bit         release_error;
    bit         parity_error;
    bit         deferred;
    bit         deferred_lock_point;
    bit [7:0]   deferred_context;
    int         deferred_request_id;
    bit         inject_taken;
    int         inject_generation;
    bit         inconsistent;
    bit         undecided;
  } result_t;

  // One way of a set, kept while both outcomes of a way in its expiry window are tried
  typedef struct packed {
    bit         valid;
    bit         waiter;
    bit [19:0]  tag;
    bit [7:0]   owner;
    bit         point;
    bit         bad;
    int         lost_edge;
  } way_t;

  function automatic string code_name(bit [1:0] code);
    case (code)
      CODE_GRANT:    return "GRANT";
      CODE_DEFERRED: return "DEFERRED";
      CODE_STALL:    return "STALL";
      default:       return "RECIRC";
    endcase
  endfunction

  function automatic string port_name(int port);
    case (port)
      PORT_ACQ0: return "acq0";
      PORT_ACQ1: return "acq1";
      PORT_REL0: return "rel0";
      default:   return "rel1";
    endcase
  endfunction

  // Hash arithmetic, kept in a class so that simulators compile it once
  class lke_hash;
    // Fold the key into the 31-bit lock hash
    static function bit [30:0] key_hash(bit [31:0] key);
      int offsets [8] = '{0, 5, 9, 14, 18, 23, 27, 31};
      bit [30:0] hash;
      for (int i = 0; i < 31; i++) begin
        bit value;
        value = 1'b0;
        for (int k = 0; k < 8; k++) begin
          value ^= key[(i + offsets[k]) % 32];
        end
        hash[i] = value;
      end
      return hash;
    endfunction

    // Find a key for a given hash by elimination over GF(2)
    static function bit [31:0] key_for_hash(bit [30:0] target);
      int offsets [8] = '{0, 5, 9, 14, 18, 23, 27, 31};
      bit [31:0] rows [31];
      bit [30:0] combination [31];
      int pivot_column [31];
      int rank;
      bit [31:0] key;
      for (int i = 0; i < 31; i++) begin
        rows[i] = '0;
        for (int k = 0; k < 8; k++) rows[i][(i + offsets[k]) % 32] = 1'b1;
        combination[i] = '0;
        combination[i][i] = 1'b1;
      end
      rank = 0;
      for (int column = 0; column < 32 && rank < 31; column++) begin
        int pivot;
        pivot = -1;
        for (int r = rank; r < 31; r++) begin
          if (pivot < 0 && rows[r][column]) pivot = r;
        end
        if (pivot >= 0) begin
          bit [31:0] row_swap;
          bit [30:0] combination_swap;
          row_swap = rows[rank];
          rows[rank] = rows[pivot];
          rows[pivot] = row_swap;
          combination_swap = combination[rank];
          combination[rank] = combination[pivot];
          combination[pivot] = combination_swap;
          for (int r = 0; r < 31; r++) begin
            if (r != rank && rows[r][column]) begin
              rows[r] ^= rows[rank];
              combination[r] ^= combination[rank];
            end
          end
          pivot_column[rank] = column;
          rank++;
        end
      end
      key = '0;
      for (int r = 0; r < rank; r++) key[pivot_column[r]] = ^(combination[r] & target);
      return key;
    endfunction

    // With nine set bits h[11] is both the set's top bit and the tag's bit 0, and the set gives it
    static function bit [31:0] key_for_lock(int bank, int set, bit [19:0] tag);
      return key_for_hash({tag[19:SET_BITS-8], set[SET_BITS-1:0], bank[2:0]});
    endfunction
  endclass

  function automatic bit [30:0] key_hash(bit [31:0] key);
    return lke_hash::key_hash(key);
  endfunction

  function automatic bit [31:0] key_for_hash(bit [30:0] target);
    return lke_hash::key_for_hash(target);
  endfunction

  function automatic bit [31:0] key_for_lock(int bank, int set, bit [19:0] tag);
    return lke_hash::key_for_lock(bank, set, tag);
  endfunction

  // Scoreboard name of a lock: lock point and h[15:0]
  function automatic bit [16:0] scoreboard_key(bit lock_point, bit [31:0] key);
    bit [30:0] hash;
    hash = key_hash(key);
    return {lock_point, hash[15:0]};
  endfunction

  function automatic bit is_release_port(int port);
    return port >= PORT_REL0;
  endfunction

  function automatic bit port_lock_point(int port);
    return port[0];
  endfunction

  // Decode a request as its port processes it
  function automatic decoded_t decode(int port, bit [43:0] data);
    decoded_t decoded;
    bit [2:0] opcode;
    opcode = data[42:40];
    decoded.lock_point = port_lock_point(port);
    decoded.malformed = (data[43] != decoded.lock_point);
    if (is_release_port(port)) begin
      decoded.op = OP_RELEASE;
      if (opcode != OPCODE_RELEASE) decoded.malformed = 1'b1;
    end else begin
      decoded.op = (opcode == OPCODE_TRY) ? OP_TRY : OP_ACQUIRE;
      if (opcode != OPCODE_ACQUIRE && opcode != OPCODE_TRY) decoded.malformed = 1'b1;
    end
    return decoded;
  endfunction

  function automatic bit [43:0] make_request(bit lock_point, bit [2:0] opcode, bit [7:0] context_id,
                                             bit [31:0] key);
    return {lock_point, opcode, context_id, key};
  endfunction

  // One bank: lock table of NUM_SETS sets by 4 ways and the shared wait list
  class lke_bank_model;
    bit        entry_valid    [NUM_SETS][NUM_WAYS];
    bit        entry_waiter   [NUM_SETS][NUM_WAYS];
    bit [19:0] entry_tag      [NUM_SETS][NUM_WAYS];
    bit [7:0]  entry_owner    [NUM_SETS][NUM_WAYS];
    bit        entry_point    [NUM_SETS][NUM_WAYS];
    bit        entry_bad      [NUM_SETS][NUM_WAYS];
    int        entry_lost_edge [NUM_SETS][NUM_WAYS];
    waiter_t   waiters        [$];

    // Armed injection with the write that armed it, and the edge that ends the hold-off after a core reset
    bit        inject_pending;
    int        inject_generation;
    int        hold_off_until;
    bit        holding_off;

    function new();
      inject_pending = 1'b0;
      inject_generation = 0;
      hold_off_until = 0;
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < NUM_SETS; s++) begin
        for (int w = 0; w < NUM_WAYS; w++) begin
          write_free(s, w);
        end
      end
      waiters.delete();
    endfunction

    function void write_free(int set, int way);
      entry_valid[set][way]  = 1'b0;
      entry_waiter[set][way] = 1'b0;
      entry_tag[set][way]    = '0;
      entry_owner[set][way]  = '0;
      entry_point[set][way]  = 1'b0;
      entry_bad[set][way]    = 1'b0;
      entry_lost_edge[set][way] = 0;
    endfunction

    // A lost way is kept as valid 0, waiter 1, stamped with the edge that sampled its RECIRC
    function void write_lost(int set, int way, int found_edge);
      write_free(set, way);
      entry_waiter[set][way] = 1'b1;
      entry_lost_edge[set][way] = found_edge;
    endfunction

    function bit is_lost(int set, int way);
      return !entry_valid[set][way] && entry_waiter[set][way];
    endfunction

    function way_t get_way(int set, int way);
      way_t value;
      value.valid = entry_valid[set][way];
      value.waiter = entry_waiter[set][way];
      value.tag = entry_tag[set][way];
      value.owner = entry_owner[set][way];
      value.point = entry_point[set][way];
      value.bad = entry_bad[set][way];
      value.lost_edge = entry_lost_edge[set][way];
      return value;
    endfunction

    function void put_way(int set, int way, way_t value);
      entry_valid[set][way] = value.valid;
      entry_waiter[set][way] = value.waiter;
      entry_tag[set][way] = value.tag;
      entry_owner[set][way] = value.owner;
      entry_point[set][way] = value.point;
      entry_bad[set][way] = value.bad;
      entry_lost_edge[set][way] = value.lost_edge;
    endfunction

    // Whether the way is lost for an operation that issues at the given edge:
    // 1 lost, 0 free, -1 either
    function int lost_at(int set, int way, int issue_edge);
      int age;
      if (!is_lost(set, way)) return 0;
      age = issue_edge - entry_lost_edge[set][way];
      if (age < LOST_KEPT_BELOW) return 1;
      if (age >= LOST_FREE_FROM) return 0;
      return -1;
    endfunction

    // Write a valid entry, taking a pending parity injection
    function void write_valid(int set, int way, bit [19:0] tag, bit [7:0] owner, bit lock_point,
                              bit waiter, ref result_t result);
      bit take;
      take = inject_pending;
      entry_valid[set][way]  = 1'b1;
      entry_waiter[set][way] = waiter;
      entry_tag[set][way]    = tag;
      entry_owner[set][way]  = owner;
      entry_point[set][way]  = lock_point;
      entry_bad[set][way]    = take;
      if (take) begin
        result.inject_taken = 1'b1;
        result.inject_generation = inject_generation;
        inject_pending = 1'b0;
      end
    endfunction

    function int count_waiters(bit lock_point, bit [27:0] lock_hash);
      int count;
      count = 0;
      foreach (waiters[i]) begin
        if (waiters[i].lock_point == lock_point && waiters[i].lock_hash == lock_hash) count++;
      end
      return count;
    endfunction

    function int oldest_waiter(bit lock_point, bit [27:0] lock_hash);
      foreach (waiters[i]) begin
        if (waiters[i].lock_point == lock_point && waiters[i].lock_hash == lock_hash) return i;
      end
      return -1;
    endfunction

    // Hand the lock in a way over to its oldest waiter, behind whom the others now wait
    function void hand_over(int set, int way, int index, bit [19:0] tag, bit lock_point,
                            bit [27:0] lock_hash, ref result_t result);
      waiter_t next_owner;
      next_owner = waiters[index];
      waiters.delete(index);
      foreach (waiters[i]) begin
        if (waiters[i].lock_point == lock_point && waiters[i].lock_hash == lock_hash)
          waiters[i].owner = next_owner.context_id;
      end
      write_valid(set, way, tag, next_owner.context_id, lock_point,
                  count_waiters(lock_point, lock_hash) > 0, result);
      result.deferred = 1'b1;
      result.deferred_lock_point = lock_point;
      result.deferred_context = next_owner.context_id;
      result.deferred_request_id = next_owner.request_id;
    endfunction

    // Carry out one operation in decide order. A lost way in its expiry window may count as lost or free,
    // so both are tried and the one that gives the response code seen at the port is kept.
    function result_t execute(int op, bit lock_point, bit [7:0] context_id, bit [27:0] lock_hash,
                              int request_id, int issue_edge, int response_edge, bit [1:0] seen_code);
      int set;
      bit [NUM_WAYS-1:0] window;
      way_t original [NUM_WAYS];
      way_t kept [NUM_WAYS];
      way_t expired [NUM_WAYS];
      waiter_t waiters_original [$];
      waiter_t waiters_kept [$];
      bit inject_original;
      bit inject_kept;
      result_t result_kept;
      result_t result_expired;
      bit same;

      set = int'(lock_hash[SET_BITS-1:0]);
      window = '0;
      for (int w = 0; w < NUM_WAYS; w++) begin
        case (lost_at(set, w, issue_edge))
          0:  if (is_lost(set, w)) write_free(set, w);
          -1: window[w] = 1'b1;
          default: ;
        endcase
      end
      holding_off = issue_edge < hold_off_until;
      if (window == '0) return decide(op, lock_point, context_id, lock_hash, request_id, response_edge);

      // Try the window's ways as still lost, then as expired
      for (int w = 0; w < NUM_WAYS; w++) original[w] = get_way(set, w);
      waiters_original = waiters;
      inject_original = inject_pending;
      result_kept = decide(op, lock_point, context_id, lock_hash, request_id, response_edge);
      for (int w = 0; w < NUM_WAYS; w++) kept[w] = get_way(set, w);
      waiters_kept = waiters;
      inject_kept = inject_pending;

      for (int w = 0; w < NUM_WAYS; w++) put_way(set, w, original[w]);
      waiters = waiters_original;
      inject_pending = inject_original;
      for (int w = 0; w < NUM_WAYS; w++) if (window[w]) write_free(set, w);
      result_expired = decide(op, lock_point, context_id, lock_hash, request_id, response_edge);
      for (int w = 0; w < NUM_WAYS; w++) expired[w] = get_way(set, w);

      // Both give the seen code: they must leave the same locks, or the ports cannot tell them apart
      same = (result_kept == result_expired) && same_locks(kept, expired, original, window) &&
             (inject_kept == inject_pending) &&
             (waiters_kept.size() == waiters.size());
      if (same) foreach (waiters[i]) if (waiters[i] != waiters_kept[i]) same = 1'b0;
      if (result_kept.code == seen_code && result_expired.code == seen_code && !same) result_expired.undecided = 1'b1;
      if (result_kept.code != seen_code || (result_expired.code == seen_code && !same)) return result_expired;

      // Keep the window's ways lost where the answer allows it
      for (int w = 0; w < NUM_WAYS; w++) put_way(set, w, kept[w]);
      waiters = waiters_kept;
      inject_pending = inject_kept;
      return result_kept;
    endfunction

    // Compare two outcomes of a set by the locks its ways hold, in any way order. Ways of the window that
    // stayed lost in the first outcome, with their age not restarted, count as free.
    function bit same_locks(way_t first [NUM_WAYS], way_t second [NUM_WAYS], way_t original [NUM_WAYS],
                            bit [NUM_WAYS-1:0] window);
      bit used [NUM_WAYS];
      for (int w = 0; w < NUM_WAYS; w++) used[w] = 1'b0;
      for (int a = 0; a < NUM_WAYS; a++) begin
        way_t left;
        bit matched;
        left = first[a];
        if (window[a] && left == original[a]) left = '0;
        if (!left.valid && !left.waiter) left = '0;
        matched = 1'b0;
        for (int b = 0; b < NUM_WAYS && !matched; b++) begin
          way_t right;
          right = second[b];
          if (!right.valid && !right.waiter) right = '0;
          if (!used[b] && right == left) begin
            used[b] = 1'b1;
            matched = 1'b1;
          end
        end
        if (!matched) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Apply the lock-state table to one operation, with every lost way taken as lost
    function result_t decide(int op, bit lock_point, bit [7:0] context_id, bit [27:0] lock_hash,
                             int request_id, int response_edge);
      result_t result;
      int set;
      bit [19:0] tag;
      int found;
      int lost;
      int free;
      bit parity_fail;

      result = '0;
      result.code = CODE_GRANT;
      result.deferred_request_id = -1;
      set = int'(lock_hash[SET_BITS-1:0]);
      tag = lock_hash[27:8];

      // Check parity first, and restart the age of every lost way of the set on an error
      parity_fail = 1'b0;
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (entry_bad[set][w]) begin
          parity_fail = 1'b1;
          write_lost(set, w, response_edge);
        end
      end
      if (parity_fail) begin
        for (int w = 0; w < NUM_WAYS; w++) if (is_lost(set, w)) entry_lost_edge[set][w] = response_edge;
        result.code = CODE_RECIRC;
        result.parity_error = 1'b1;
        return result;
      end

      // Look up the set
      found = -1;
      lost = -1;
      free = -1;
      for (int w = NUM_WAYS - 1; w >= 0; w--) begin
        if (entry_valid[set][w] && entry_tag[set][w] == tag && entry_point[set][w] == lock_point) found = w;
        if (is_lost(set, w)) lost = w;
        if (!entry_valid[set][w] && !entry_waiter[set][w]) free = w;
      end

      if (op == OP_RELEASE) begin
        int index;
        result.code = CODE_GRANT;
        if (found >= 0) begin
          if (entry_owner[set][found] != context_id) begin
            result.release_error = 1'b1;
          end else if (!entry_waiter[set][found]) begin
            write_free(set, found);
          end else begin
            index = oldest_waiter(lock_point, lock_hash);
            if (index < 0) begin
              result.inconsistent = 1'b1;
              write_free(set, found);
            end else begin
              hand_over(set, found, index, tag, lock_point, lock_hash, result);
            end
          end
          return result;
        end

        // Not found: the entry was lost, or the release is in error. Only the owner that the waiters wait
        // behind hands the lock over, and without waiters no release frees a lost way in the hold-off.
        result.release_error = 1'b1;
        index = oldest_waiter(lock_point, lock_hash);
        if (index >= 0) begin
          if (waiters[index].owner != context_id) return result;
          if (lost >= 0) hand_over(set, lost, index, tag, lock_point, lock_hash, result);
          else if (free >= 0) hand_over(set, free, index, tag, lock_point, lock_hash, result);
          else result.code = CODE_RECIRC;
        end else if (lost >= 0 && !holding_off) begin
          write_free(set, lost);
        end
        return result;
      end

      // Acquire and try-acquire
      if (found >= 0) begin
        if (entry_owner[set][found] == context_id) begin
          result.code = CODE_GRANT;
        end else if (op == OP_TRY) begin
          result.code = CODE_RECIRC;
        end else if (waiters.size() >= WAIT_ENTRIES) begin
          result.code = CODE_RECIRC;
        end else begin
          waiter_t parked;
          parked.lock_point = lock_point;
          parked.lock_hash = lock_hash;
          parked.context_id = context_id;
          parked.owner = entry_owner[set][found];
          parked.request_id = request_id;
          waiters.push_back(parked);
          write_valid(set, found, tag, entry_owner[set][found], lock_point, 1'b1, result);
          result.code = CODE_STALL;
        end
      end else if (lost >= 0) begin
        result.code = CODE_RECIRC;
      end else if (free >= 0) begin
        write_valid(set, free, tag, context_id, lock_point, count_waiters(lock_point, lock_hash) > 0, result);
        result.code = CODE_GRANT;
      end else begin
        result.code = CODE_RECIRC;
      end
      return result;
    endfunction

    // Owner of a lock, or -1 when it has no entry
    function int owner_of(bit lock_point, bit [27:0] lock_hash);
      int set;
      set = int'(lock_hash[SET_BITS-1:0]);
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (entry_valid[set][w] && entry_tag[set][w] == lock_hash[27:8] && entry_point[set][w] == lock_point)
          return int'(entry_owner[set][w]);
      end
      return -1;
    endfunction

    // Valid ways, and lost ways that an operation issuing at the given edge could still find lost
    function int held_ways(int now_edge);
      int count;
      count = 0;
      for (int s = 0; s < NUM_SETS; s++) begin
        for (int w = 0; w < NUM_WAYS; w++) begin
          if (entry_valid[s][w] || lost_at(s, w, now_edge) != 0) count++;
        end
      end
      return count;
    endfunction
  endclass

  // Counters as the AXI4-Lite registers hold them
  typedef struct packed {
    longint grant;
    longint deferred;
    longint stall;
    longint recirc;
    longint request_error;
    longint release_error;
    longint parity_error;
    longint accept;
    int     scoreboard_peak;
    bit     parity_sticky;
  } counters_t;

  // Edges of a STATUS write's effects after its BVALID edge B
  localparam int CLEAR_AFTER_RESPONSE  = 2;
  localparam int STICKY_AFTER_RESPONSE = 1;

  // Zero the counters and SB_PEAK
  function automatic void clear_counters(ref counters_t counts);
    bit sticky;
    sticky = counts.parity_sticky;
    counts = '0;
    counts.parity_sticky = sticky;
  endfunction

  class lke_counter_clear;
    int pending [$];
    int sticky_pending [$];
    int peak_from;

    function new();
      peak_from = -1000000000;
    endfunction

    // Take a STATUS write answered at edge B, which acts only if the core left reset before B
    function bit status_write(int response_edge, bit [31:0] value, bit [3:0] strobe, bit core_up);
      if (!core_up || !strobe[0]) return 1'b0;
      if (value[1]) sticky_pending.push_back(response_edge + STICKY_AFTER_RESPONSE);
      if (value[3]) pending.push_back(response_edge + CLEAR_AFTER_RESPONSE);
      return value[3];
    endfunction

    // Act at an edge once its events are counted, so that the clear's own edge loses them. A parity error
    // counted at the edge of the parity bit's clear keeps the bit.
    function bit at_edge(int label, bit parity_error_counted, ref counters_t counts);
      bit acted;
      while (sticky_pending.size() > 0 && sticky_pending[0] <= label) begin
        if (sticky_pending[0] == label && !parity_error_counted) counts.parity_sticky = 1'b0;
        void'(sticky_pending.pop_front());
      end
      acted = 1'b0;
      while (pending.size() > 0 && pending[0] <= label) begin
        if (pending[0] == label) acted = 1'b1;
        void'(pending.pop_front());
      end
      if (acted) begin
        clear_counters(counts);
        peak_from = label - 1;
      end
      return acted;
    endfunction

    // SB_PEAK takes the cycles from the one before the clear's edge on, since it follows the occupancy a cycle late
    function bit peak_counts(int cycle_start_edge);
      return cycle_start_edge >= peak_from;
    endfunction

    // Drop clears on their way
    function void core_reset();
      pending.delete();
      sticky_pending.delete();
    endfunction
  endclass

  // SB_PEAK as it reads after each clk edge
  // After edge E it holds the largest occupancy of the cycles that began up to edge E - 2, and a clear or a core
  // reset that acts at E leaves 0. An occupancy that is not known, as before a core reset that cancels issues,
  // leaves the value unknown until the next clear or reset.
  class lke_peak_register;
    localparam int DEPTH = 64;
    int value [DEPTH];
    bit known [DEPTH];
    int peak;
    bit peak_known;

    function new();
      peak = 0;
      peak_known = 1'b0;
      for (int i = 0; i < DEPTH; i++) known[i] = 1'b0;
    endfunction

    function int index(int label);
      return ((label % DEPTH) + DEPTH) % DEPTH;
    endfunction

    // Settle edge label, edges in order, from the occupancy of the cycle that began at label - 2
    function void settle(int label, bit zeroed, int occupancy, bit occupancy_known);
      if (zeroed) begin
        peak = 0;
        peak_known = 1'b1;
      end else if (!occupancy_known) begin
        peak_known = 1'b0;
      end else if (occupancy > peak) begin
        peak = occupancy;
      end
      value[index(label)] = peak;
      known[index(label)] = peak_known;
    endfunction

    function bit is_known(int label);
      return known[index(label)];
    endfunction

    function int at(int label);
      return value[index(label)];
    endfunction
  endclass

endpackage
