diff --git a/doc/interface.rst b/doc/interface.rst
index adb278b..ca78974 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -148,16 +148,16 @@ error, and so does its final GRANT.
 
 A lost way expires and then counts as a free way. Let R be the edge at which
 the RECIRC of the operation that found its parity error is sampled. An
-operation that issues less than 15,000 cycles after R still finds the way lost,
-and one that issues 16,384 cycles or more after R finds it free. A parity error
+operation that issues less than 30,000 cycles after R still finds the way lost,
+and one that issues 32,768 cycles or more after R finds it free. A parity error
 restarts this time for every way of its set that is still lost at that moment,
 so that two errors in one set cannot free a way while a lock granted between
 them is still held. A way that has become free stays free until it is written
 again, apart from the wrap of its age described below. The pipeline
-must release every lock within 15,000 cycles of its grant, so by then the
+must release every lock within 30,000 cycles of its grant, so by then the
 packet that held the lost way has left its locked section. The age is measured
-modulo 2^30 cycles, so a lost way that no operation has rewritten counts as
-lost again for up to 16,384 cycles once in every 2^30 cycles. That costs
+modulo 2^31 cycles, so a lost way that no operation has rewritten counts as
+lost again for up to 32,768 cycles once in every 2^31 cycles. That costs
 RECIRCs and never a wrong grant. This
 rule also frees a way whose upset struck while it was free, which no release
 would ever recover. Note that a release of a lock that was never held, in a set
@@ -261,7 +261,7 @@ clear`_).
 =======  ====================  ===========  ===================================================================
 Offset   Register              Access       Contents
 =======  ====================  ===========  ===================================================================
-0x000    ID                    RO           0x4C4B4501
+0x000    ID                    RO           0x4C4B4502, the engine and its revision (see below)
 0x004    STATUS                RO, W1C      [0] ready: out of reset and every bank cleared; [1] parity error seen since core reset (write 1 to clear); [2] core in reset; [3] reads 0, write 1 to clear the counters and SB_PEAK
 0x010    PARITY_INJECT         RW           [0] arm, cleared when a bank takes the injection; [6:4] bank
 0x020    GRANT_COUNT           RO           GRANT responses at the four ports
@@ -279,7 +279,19 @@ GRANT_COUNT, DEFERRED_COUNT, STALL_COUNT and RECIRC_COUNT count a response, and
 RELEASE_ERROR_COUNT and PARITY_ERROR_COUNT the error that a response reports, in
 the cycle in which ``P_rsp_valid`` is high. ACCEPT_COUNT counts a request, and
 REQUEST_ERROR_COUNT a malformed one, in the cycle after the edge at which it
-transfers. Other fields read as 0. The slave answers SLVERR, with read data 0, to an address that
+transfers. Other fields read as 0.
+
+ID reads 0x4C4B45 (ASCII "LKE") in bits [31:8] and the revision in bits [7:0].
+Software can tell the revisions apart by it:
+
+========  ==========  =========================================================
+Revision  ID          Lock hold limit (see `Lock states`_)
+========  ==========  =========================================================
+0x01      0x4C4B4501  15,000 cycles; a lost way is free 16,384 cycles after R
+0x02      0x4C4B4502  30,000 cycles; a lost way is free 32,768 cycles after R
+========  ==========  =========================================================
+
+The slave answers SLVERR, with read data 0, to an address that
 is not in the table, to an address whose bits [1:0] are not zero, and to a write
 of a read-only register other than STATUS. A write to STATUS is answered OKAY,
 during a core reset too. It clears bit 1 when ``wdata[1]`` and ``wstrb[0]`` are
diff --git a/rtl/lke_axi_slave.sv b/rtl/lke_axi_slave.sv
index b3cd9f0..9041f72 100644
--- a/rtl/lke_axi_slave.sv
+++ b/rtl/lke_axi_slave.sv
@@ -41,7 +41,7 @@ module lke_axi_slave (
 
   localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
   localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
-  localparam logic [31:0] ENGINE_ID = 32'h4C4B4501;
+  localparam logic [31:0] ENGINE_ID = 32'h4C4B4502;
 
   localparam logic [11:0] OFFSET_ID = 12'h000;
   localparam logic [11:0] OFFSET_STATUS = 12'h004;
diff --git a/rtl/lke_bank.sv b/rtl/lke_bank.sv
index 10d326c..3a93631 100644
--- a/rtl/lke_bank.sv
+++ b/rtl/lke_bank.sv
@@ -94,21 +94,21 @@ module lke_bank (
     end
   end
 
-  // Count lock periods
+  // Count lock periods of 2,048 cycles
   // A lost entry is stamped with the period count and counts as free once the count is 16 ahead of the stamp.
   // period_high_before holds period_count[19:4] - 1 in a register, which keeps a decrement off the read data path.
-  logic [9:0]  period_prescale;
+  logic [10:0] period_prescale;
   logic [19:0] period_count;
   logic [15:0] period_high_before;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      period_prescale <= 10'd0;
+      period_prescale <= 11'd0;
       period_count <= 20'd0;
       period_high_before <= 16'hffff;
     end else begin
-      period_prescale <= period_prescale + 10'd1;
-      if (period_prescale == 10'h3ff) begin
+      period_prescale <= period_prescale + 11'd1;
+      if (period_prescale == 11'h7ff) begin
         period_count <= period_count + 20'd1;
         if (period_count[3:0] == 4'hf) begin
           period_high_before <= period_count[19:4];
diff --git a/tb/lke_ref_pkg.sv b/tb/lke_ref_pkg.sv
index 6509d60..06833b4 100644
--- a/tb/lke_ref_pkg.sv
+++ b/tb/lke_ref_pkg.sv
@@ -24,8 +24,8 @@ package lke_ref_pkg;
   localparam int WAIT_ENTRIES  = 32;
 
   // Age of a lost way, from the edge that samples the RECIRC that found it to an operation's issue
-  localparam int LOST_KEPT_BELOW = 15000;
-  localparam int LOST_FREE_FROM  = 16384;
+  localparam int LOST_KEPT_BELOW = 30000;
+  localparam int LOST_FREE_FROM  = 32768;
 
   // Ports in age order
   localparam int PORT_ACQ0 = 0;
diff --git a/tb/lke_tb.sv b/tb/lke_tb.sv
index 00c49e4..2a2a45b 100644
--- a/tb/lke_tb.sv
+++ b/tb/lke_tb.sv
@@ -37,7 +37,7 @@ module lke_tb;
   localparam bit [11:0] REG_PARITY_ERROR_COUNT  = 12'h038;
   localparam bit [11:0] REG_SB_PEAK             = 12'h03C;
   localparam bit [11:0] REG_ACCEPT_COUNT        = 12'h040;
-  localparam bit [31:0] ID_VALUE                = 32'h4C4B4501;
+  localparam bit [31:0] ID_VALUE                = 32'h4C4B4502;
   localparam bit [1:0]  RESP_OKAY               = 2'b00;
   localparam bit [1:0]  RESP_SLVERR             = 2'b10;
 
@@ -3118,6 +3118,48 @@ module lke_tb;
   // ------------------------------------------------------------------
   // Run: expiry, lost ways that no release recovers
 
+  // Two parity errors in one set are this far apart, so that the first way's free bound falls before the
+  // second error's lost bound and a probe between them tells a restarted age from an expired one
+  localparam int RESTAMP_GAP = 4000;
+
+  // Record where each parity error falls in a coarse period
+  // The interface gives the age only as two bounds. A count of 2,048-cycle periods from the reset release fits
+  // them, so the edges R are spread over the phases of such a period, and the widest gap between them is checked.
+  localparam int AGE_PERIOD = LOST_FREE_FROM / 16;
+  localparam int PHASE_GAP_MAX = 64;
+
+  int error_phases [$];
+
+  function automatic void note_error_phase(int found_edge);
+    error_phases.push_back((found_edge - core_release_edge) % AGE_PERIOD);
+  endfunction
+
+  // Check that the phases leave no wide gap, around the period's end too
+  function automatic void check_error_phases();
+    int sorted [$];
+    int widest;
+    int widest_after;
+    sorted = error_phases;
+    sorted.sort();
+    if (sorted.size() == 0) begin
+      fail("expiry: no parity error recorded");
+      return;
+    end
+    widest = sorted[0] + AGE_PERIOD - sorted[sorted.size() - 1];
+    widest_after = sorted[sorted.size() - 1];
+    for (int i = 1; i < sorted.size(); i++) begin
+      if (sorted[i] - sorted[i - 1] > widest) begin
+        widest = sorted[i] - sorted[i - 1];
+        widest_after = sorted[i - 1];
+      end
+    end
+    $display("cycle %0d: %0d parity errors over a %0d-cycle period from the reset release, widest gap %0d after %0d",
+             cycle, sorted.size(), AGE_PERIOD, widest, widest_after);
+    if (widest > PHASE_GAP_MAX)
+      fail($sformatf("expiry: parity errors leave a gap of %0d cycles in the period, more than %0d", widest,
+                     PHASE_GAP_MAX));
+  endfunction
+
   // Corrupt the entry that the request writes, let an acquire of another lock find it, and return the edge that
   // sampled that RECIRC. The edges on both sides of the expiry window are kept free on the probe port.
   task automatic lose_entry(input int bank, input int probe_port, input int port, input bit [2:0] opcode,
@@ -3132,6 +3174,7 @@ module lke_tb;
     expect_code(finder, CODE_RECIRC, {what, ": acquire that finds the parity error"});
     give_injection();
     found_edge = req_response[finder];
+    note_error_phase(found_edge);
     reserve_edge(probe_port, found_edge + LOST_KEPT_BELOW - 1);
     reserve_edge(probe_port, found_edge + LOST_FREE_FROM);
   endtask
@@ -3177,7 +3220,7 @@ module lke_tb;
 
     // Inside the window either answer may come, and a grant is given back at once
     for (int k = 1; k <= 2; k++) begin
-      wait_until(found_edge + LOST_KEPT_BELOW + k * 450);
+      wait_until(found_edge + LOST_KEPT_BELOW + k * (LOST_FREE_FROM - LOST_KEPT_BELOW) / 3);
       id = send(PORT_ACQ0, OPCODE_TRY, other, key_z);
       wait_answer(id);
       $display("cycle %0d: owner gone, %s %0d cycles after the parity error", cycle, code_name(req_code[id]),
@@ -3380,10 +3423,10 @@ module lke_tb;
     expect_code(waiter, CODE_STALL, "two upsets: W parks on X");
     lose_entry(bank, PORT_ACQ1, PORT_ACQ1, OPCODE_ACQUIRE, context_q, key_y, CODE_GRANT, key_z, "two upsets: first",
                id, first_edge);
-    set_quiet(bank, first_edge + 2000);
+    set_quiet(bank, first_edge + RESTAMP_GAP);
 
     // Later the hand-over of X to W is corrupted and found, and Q's release frees that lost way
-    wait_until(first_edge + 2000);
+    wait_until(first_edge + RESTAMP_GAP);
     lose_entry(bank, PORT_ACQ1, PORT_REL1, OPCODE_RELEASE, context_p, key_x, CODE_GRANT, key_z, "two upsets: second",
                id, second_edge);
     if (req_status[waiter] != ST_DEFERRED) fail("two upsets: W did not get X from P's release");
@@ -3399,7 +3442,7 @@ module lke_tb;
              req_issue[id] - first_edge, req_issue[id] - second_edge);
 
     // W releases within its hold limit, which frees the remaining lost way
-    wait_until(second_edge + 14700);
+    wait_until(second_edge + LOST_KEPT_BELOW - 300);
     expect_code(send(PORT_REL1, OPCODE_RELEASE, context_w, key_x), CODE_GRANT, "two upsets: W's release");
     expect_code(send(PORT_ACQ1, OPCODE_ACQUIRE, context_v, key_x), CODE_GRANT, "two upsets: X after W's release");
     expect_code(send(PORT_REL1, OPCODE_RELEASE, context_v, key_x), CODE_GRANT, "two upsets: release");
@@ -3434,13 +3477,13 @@ module lke_tb;
     waiter_b_context = fresh_context(1);
     other = fresh_context(1);
 
-    // Both entries are corrupted by parks, about 2,000 cycles apart
+    // Both entries are corrupted by parks, RESTAMP_GAP cycles apart
     expect_code(send(PORT_ACQ1, OPCODE_ACQUIRE, owner_a, key_a), CODE_GRANT, "restart: owner of A");
     expect_code(send(PORT_ACQ1, OPCODE_ACQUIRE, owner_b, key_b), CODE_GRANT, "restart: owner of B");
     lose_entry(bank, PORT_ACQ1, PORT_ACQ1, OPCODE_ACQUIRE, waiter_a_context, key_a, CODE_STALL, key_new,
                "restart: first", waiter_a, first_edge);
-    set_quiet(bank, first_edge + 2000);
-    wait_until(first_edge + 2000);
+    set_quiet(bank, first_edge + RESTAMP_GAP);
+    wait_until(first_edge + RESTAMP_GAP);
     lose_entry(bank, PORT_ACQ1, PORT_ACQ1, OPCODE_ACQUIRE, waiter_b_context, key_b, CODE_STALL, key_new,
                "restart: second", waiter_b, second_edge);
     set_quiet(bank, first_edge + LOST_FREE_FROM);
@@ -3469,6 +3512,61 @@ module lke_tb;
     $display("cycle %0d: restart case done", cycle);
   endtask
 
+  // A lost way whose age the second error of its set restarts, left as the only lost way and probed on both
+  // sides of each error's bounds
+  task automatic expiry_restamp(int bank);
+    int set;
+    bit [31:0] key_below;
+    bit [31:0] key_lost;
+    bit [31:0] key_new;
+    bit [7:0] owner_below;
+    bit [7:0] waiter_context;
+    bit [7:0] other;
+    int waiter;
+    int id;
+    int first_edge;
+    int second_edge;
+    set = empty_set(bank);
+    key_below = lock_key(bank, set, fresh_tag());
+    key_lost = lock_key(bank, set, fresh_tag());
+    key_new = lock_key(bank, set, fresh_tag());
+    owner_below = fresh_context(0);
+    waiter_context = fresh_context(0);
+    other = fresh_context(0);
+
+    // Hold a lock in way 0, and lose the allocation in way 1
+    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, owner_below, key_below), CODE_GRANT, "restamp: lock in way 0");
+    lose_entry(bank, PORT_ACQ0, PORT_ACQ0, OPCODE_ACQUIRE, fresh_context(0), key_lost, CODE_GRANT,
+               lock_key(bank, set, fresh_tag()), "restamp: first", id, first_edge);
+    set_quiet(bank, first_edge + RESTAMP_GAP);
+
+    // Later a park on the lock in way 0 is corrupted and found, which restarts the age of way 1
+    wait_until(first_edge + RESTAMP_GAP);
+    lose_entry(bank, PORT_ACQ0, PORT_ACQ0, OPCODE_ACQUIRE, waiter_context, key_below, CODE_STALL,
+               lock_key(bank, set, fresh_tag()), "restamp: second", waiter, second_edge);
+
+    // Recover way 0 by the owner's release, which hands it to the waiter, and by the waiter's release
+    expect_code(send(PORT_REL0, OPCODE_RELEASE, owner_below, key_below), CODE_GRANT, "restamp: release of way 0");
+    wait_deferred(waiter, "restamp: waiter takes the lost way 0");
+    expect_code(send(PORT_REL0, OPCODE_RELEASE, waiter_context, key_below), CODE_GRANT, "restamp: waiter release");
+    expect_code(send(PORT_ACQ0, OPCODE_TRY, other, key_new), CODE_RECIRC, "restamp: new lock beside way 1");
+    set_quiet(bank, second_edge + LOST_KEPT_BELOW - 1);
+
+    // Way 1 alone is lost past the first error's free bound and until the second error's lost bound
+    probe_at(PORT_ACQ0, OPCODE_TRY, other, key_new, first_edge + LOST_FREE_FROM, CODE_RECIRC,
+             "restamp: new lock on the first error's free bound", id);
+    $display("cycle %0d: restamp, way 1 still lost %0d cycles after the first error and %0d after the second", cycle,
+             req_issue[id] - first_edge, req_issue[id] - second_edge);
+    probe_at(PORT_ACQ0, OPCODE_ACQUIRE, other, key_new, second_edge + LOST_KEPT_BELOW - 1, CODE_RECIRC,
+             "restamp: new lock on the last edge before the second error's lost bound", id);
+    probe_at(PORT_ACQ0, OPCODE_ACQUIRE, other, key_new, second_edge + LOST_FREE_FROM, CODE_GRANT,
+             "restamp: new lock on the second error's free bound", id);
+    $display("cycle %0d: restamp, way 1 free %0d cycles after the second error", cycle, req_issue[id] - second_edge);
+    expect_code(send(PORT_REL0, OPCODE_RELEASE, other, key_new), CODE_GRANT, "restamp: release of the new lock");
+    expect_free_ways(bank, set, 4, "restamp");
+    $display("cycle %0d: restamp case done", cycle);
+  endtask
+
   // Plan a probe on one side of the expiry window: from the limit edge, step away from the window until an
   // acquire port has no other probe near that edge. Probes of two lost ways can land on one edge, and a probe
   // that waits behind another one misses its edge.
@@ -3536,13 +3634,15 @@ module lke_tb;
     end
 
     // Corrupt the allocation in the way, and let a lock of the other lock point find it
+    // Half of the cases send a cycle late, because the register write leaves the error on edges of one parity.
     arm_injection(bank);
-    id = send(PORT_ACQ0, OPCODE_ACQUIRE, fresh_context(0), key_lost);
+    id = send(PORT_ACQ0, OPCODE_ACQUIRE, fresh_context(0), key_lost, (bank + way) % 2);
     expect_code(id, CODE_GRANT, {way_label(bank, way), ": allocation with injection"});
     finder = send(PORT_ACQ1, OPCODE_ACQUIRE, fresh_context(1), lock_key(bank, set, fresh_tag()));
     expect_code(finder, CODE_RECIRC, {way_label(bank, way), ": acquire that finds the parity error"});
     give_injection();
     found_edge = req_response[finder];
+    note_error_phase(found_edge);
     plan_probe(found_edge + LOST_KEPT_BELOW - 1, -1, way_label(bank, way), lost_port, lost_edge);
     plan_probe(found_edge + LOST_FREE_FROM, 1, way_label(bank, way), free_port, free_edge);
     $display("cycle %0d: %s lost, probes at %0d and %0d cycles", cycle, way_label(bank, way), lost_edge - found_edge,
@@ -3565,16 +3665,19 @@ module lke_tb;
     expect_free_ways(bank, set, 4, way_label(bank, way));
   endtask
 
-  // Every way of every bank, twice. The first round of parity errors ends before cycle 16,384 of the run and
-  // the second starts after it, so that the stamps of one way differ in their upper bits between the rounds.
-  // Within a round, the errors are about 80 cycles apart, which spreads them over the phase of any coarse
-  // clock that measures the age of a lost way.
+  // Every way of every bank, three times. The first round starts before edge LOST_FREE_FROM of the run and the
+  // others after it, so that an age count that wraps near that edge stamps a way differently in the rounds.
+  // Within a round the cases start 64 cycles apart, so that a round spans one 2,048-cycle period, and the rounds
+  // are offset by about a third of that step. This spreads the errors over the phase of any coarse clock that
+  // measures the age of a lost way.
+  localparam int EVERY_WAY_ROUNDS = 3;
+  int every_way_start [EVERY_WAY_ROUNDS] = '{-2944, 149, 2219};
   int every_way_done = 0;
 
   task automatic expiry_every_way();
     int order [NUM_BANKS * NUM_WAYS];
     for (int k = 0; k < NUM_BANKS * NUM_WAYS; k++) order[k] = k;
-    for (int round = 0; round < 2; round++) begin
+    for (int round = 0; round < EVERY_WAY_ROUNDS; round++) begin
       for (int k = NUM_BANKS * NUM_WAYS - 1; k > 0; k--) begin
         int pick;
         int kept;
@@ -3586,7 +3689,7 @@ module lke_tb;
       for (int k = 0; k < NUM_BANKS * NUM_WAYS; k++) begin
         automatic int bank = order[k] % NUM_BANKS;
         automatic int way = order[k] / NUM_BANKS;
-        automatic int start = LOST_FREE_FROM + (round == 0 ? -2900 : 100) + k * 80 + random_range(0, 31);
+        automatic int start = LOST_FREE_FROM + every_way_start[round] + k * 64;
         fork
           begin
             wait_until(start);
@@ -3602,9 +3705,9 @@ module lke_tb;
   // starts are spread over a quarter of the expiry time each, so that the parity errors fall at different
   // points of any coarse clock that measures the age of a lost way.
   int expiry_first_bank = 0;
-  int expiry_offset [6];
+  int expiry_offset [7];
   bit expiry_start = 1'b0;
-  bit expiry_done [6] = '{0, 0, 0, 0, 0, 0};
+  bit expiry_done [7] = '{0, 0, 0, 0, 0, 0, 0};
 
   initial begin : expiry_owner_gone_case
     wait (expiry_start);
@@ -3654,18 +3757,29 @@ module lke_tb;
     expiry_done[5] = 1'b1;
   end
 
+  initial begin : expiry_restamp_case
+    wait (expiry_start);
+    wait_cycles(expiry_offset[6]);
+    expiry_restamp((expiry_first_bank + 6) % 8);
+    set_quiet((expiry_first_bank + 6) % 8, cycle_limit);
+    expiry_done[6] = 1'b1;
+  end
+
   task automatic run_expiry();
-    cycle_limit = 60000;
+    cycle_limit = 120000;
     expiry_first_bank = random_range(0, 7);
     for (int k = 0; k < 4; k++) expiry_offset[k] = k * LOST_FREE_FROM / 4 + random_range(0, 1023);
     for (int k = 4; k < 6; k++) expiry_offset[k] = LOST_FREE_FROM / 8 + random_range(0, 1023);
+    expiry_offset[6] = 3 * LOST_FREE_FROM / 16 + random_range(0, 1023);
     claim_sets = 1'b1;
     for (int b = 0; b < NUM_BANKS; b++) set_quiet(b, cycle_limit);
-    for (int k = 0; k < 6; k++) quiet_from[(expiry_first_bank + k) % 8] = cycle_limit;
+    for (int k = 0; k < 7; k++) quiet_from[(expiry_first_bank + k) % 8] = cycle_limit;
     expiry_start = 1'b1;
     expiry_every_way();
-    wait (expiry_done[0] && expiry_done[1] && expiry_done[2] && expiry_done[3] && expiry_done[4] && expiry_done[5]);
-    wait (every_way_done == 2 * NUM_BANKS * NUM_WAYS);
+    wait (expiry_done[0] && expiry_done[1] && expiry_done[2] && expiry_done[3] && expiry_done[4] && expiry_done[5] &&
+          expiry_done[6]);
+    wait (every_way_done == EVERY_WAY_ROUNDS * NUM_BANKS * NUM_WAYS);
+    check_error_phases();
     check_counters("expiry");
     release_all("expiry");
   endtask
