Release 1.1 of Izumora-LKE: counter clear through STATUS bit 3.
Changes of the RTL, reference model, testbench, bench runs and interface document
against release 1.0. make eco-tree applies it with patch -p1 to a copy of the tree.

diff --git a/doc/interface.rst b/doc/interface.rst
index 1066a95..728bf2d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -255,13 +255,14 @@ AXI4-Lite registers
 -------------------
 
 Addresses are byte offsets. Every register is 32 bits wide. Counters wrap at
-2^32 and are cleared by a core reset.
+2^32 and are cleared by a core reset and by a counter clear (see `Counter
+clear`_).
 
 =======  ====================  ===========  ===================================================================
 Offset   Register              Access       Contents
 =======  ====================  ===========  ===================================================================
 0x000    ID                    RO           0x4C4B4501
-0x004    STATUS                RO, W1C      [0] ready: out of reset and every bank cleared; [1] parity error seen since core reset (write 1 to clear); [2] core in reset
+0x004    STATUS                RO, W1C      [0] ready: out of reset and every bank cleared; [1] parity error seen since core reset (write 1 to clear); [2] core in reset; [3] reads 0, write 1 to clear the counters and SB_PEAK
 0x010    PARITY_INJECT         RW           [0] arm, cleared when a bank takes the injection; [6:4] bank
 0x020    GRANT_COUNT           RO           GRANT responses at the four ports
 0x024    DEFERRED_COUNT        RO           DEFERRED responses at the acquire ports
@@ -270,16 +271,20 @@ Offset   Register              Access       Contents
 0x030    REQUEST_ERROR_COUNT   RO           malformed requests accepted
 0x034    RELEASE_ERROR_COUNT   RO           releases of a free or foreign lock, recoveries of lost ways
 0x038    PARITY_ERROR_COUNT    RO           operations that found a parity error
-0x03C    SB_PEAK               RO           largest scoreboard occupancy since core reset
+0x03C    SB_PEAK               RO           largest scoreboard occupancy since core reset or counter clear
 0x040    ACCEPT_COUNT          RO           requests accepted at the four ports
 =======  ====================  ===========  ===================================================================
 
-A counter counts a response in the cycle in which ``P_rsp_valid`` is high. Other
-fields read as 0. The slave answers SLVERR, with read data 0, to an address that
+GRANT_COUNT, DEFERRED_COUNT, STALL_COUNT and RECIRC_COUNT count a response, and
+RELEASE_ERROR_COUNT and PARITY_ERROR_COUNT the error that a response reports, in
+the cycle in which ``P_rsp_valid`` is high. ACCEPT_COUNT counts a request, and
+REQUEST_ERROR_COUNT a malformed one, in the cycle after the edge at which it
+transfers. Other fields read as 0. The slave answers SLVERR, with read data 0, to an address that
 is not in the table, to an address whose bits [1:0] are not zero, and to a write
 of a read-only register other than STATUS. A write to STATUS is answered OKAY,
 during a core reset too. It clears bit 1 when ``wdata[1]`` and ``wstrb[0]`` are
-set and has no other effect. A write to PARITY_INJECT with
+set, clears the eight counters and SB_PEAK when ``wdata[3]`` and ``wstrb[0]``
+are set, and has no other effect. A write to PARITY_INJECT with
 ``wstrb[0]`` low changes nothing. The slave takes one read and one write at a
 time, and the write address and write data may arrive in either order.
 
@@ -288,6 +293,55 @@ and the counters are reset by ``rst_n`` only. While the core is in reset the
 slave keeps working: counters read 0, STATUS reads with bit 2 set, and a write
 to STATUS has no effect.
 
+Counter clear
+~~~~~~~~~~~~~
+
+A counter clear is a write to STATUS with ``wdata[3]`` and ``wstrb[0]`` set. It
+sets the eight counters (0x020 to 0x038 and 0x040) and SB_PEAK to 0, and nothing
+else: locks, wait lists, requests in flight, STATUS and PARITY_INJECT are
+unchanged, and the write is answered OKAY like any write to STATUS.
+
+Let B be the rising edge of ``axi_clk`` at which ``s_axi_bvalid`` of the write
+rises, and number the rising edges of ``clk`` from B, which is one of them. An
+event is counted at the edge that ends its cycle, as given above.
+
+- The clear acts at edge B+2: the counters and SB_PEAK read 0 after it.
+- Events counted up to and including edge B+1, in every ``clk`` cycle of the
+  AXI write (address, data and response phases), are counted as usual and
+  then cleared.
+- Events of the cycle that ends at edge B+2, the cycle of the clear, at any of
+  the four ports, are not counted, because the clear takes precedence as a core
+  reset does.
+- Events from the cycle that ends at edge B+3 on are counted from 0.
+- SB_PEAK is 0 after edge B+2. After edge B+2+k, for k of 1 or more, it holds
+  the largest scoreboard occupancy of the cycles that begin at edges B+2 to
+  B+1+k. It reads 0 after a clear only while the scoreboard has stayed empty.
+- One write clears once. The next write to STATUS can raise ``s_axi_bvalid`` 6
+  cycles of ``clk`` later at the earliest and clears at its own B+2, so two
+  back-to-back clears each act once, and the events between them are counted
+  and then cleared by the second.
+- A read returns the value that a counter holds after the ``clk`` edge just
+  before the edge at which ``s_axi_rvalid`` rises. A read whose
+  ``s_axi_rvalid`` rises at B+4 or later returns the count since the clear, one
+  whose ``s_axi_rvalid`` rises at B+2 or earlier the value before it. A read
+  whose address transfers after the write response is always of the first kind.
+- When bit 1 is set too, the parity bit is cleared at edge B+1, unless a parity
+  error is counted at that edge, as in a write of bit 1 alone. A parity error
+  in the cycle of the clear then sets bit 1 again while PARITY_ERROR_COUNT
+  reads 0 after the clear.
+- The write clears only if the core left reset before edge B. During a core
+  reset, and when the core leaves reset at edge B itself, the write is answered
+  OKAY and nothing is cleared, and the reset holds the counters at 0. A write
+  whose edge B is the first or a later edge after the core leaves reset clears
+  normally. If the core enters reset before B+2, the reset clears everything.
+- During an AXI4-Lite reset no write transfers, so there is no clear. The slave
+  enters reset at the first rising edge of ``axi_clk`` after ``axi_rst_n`` falls
+  (a fall within the setup and hold window of an edge takes effect at that edge
+  or the next). If that edge comes before B, the write is dropped and nothing is
+  cleared. If it is B itself, ``s_axi_bvalid`` stays low, but the clear acts at
+  B+2. The first write after the slave leaves reset clears normally, also when
+  its ``s_axi_bvalid`` rises at the earliest edge that the handshakes allow.
+
 Resets
 ------
 
diff --git a/rtl/lke_axi_slave.sv b/rtl/lke_axi_slave.sv
index 4745a4d..b3cd9f0 100644
--- a/rtl/lke_axi_slave.sv
+++ b/rtl/lke_axi_slave.sv
@@ -33,6 +33,7 @@ module lke_axi_slave (
   input  logic [31:0] accept_count,
   input  logic [5:0]  peak_occupancy,
   output logic        status_clear,
+  output logic        counter_clear,
   output logic        inject_arm,
   output logic [2:0]  inject_bank,
   output logic        inject_acknowledge
@@ -67,6 +68,7 @@ module lke_axi_slave (
   logic        write_byte_q;
   logic        write_arm_q;
   logic        write_clear_q;
+  logic        write_counter_clear_q;
   logic [2:0]  write_bank_q;
   logic [11:0] read_address_q;
   logic        read_pending_q;
@@ -125,6 +127,7 @@ module lke_axi_slave (
       write_byte_q <= s_axi_wstrb[0];
       write_arm_q <= s_axi_wdata[0];
       write_clear_q <= s_axi_wdata[1];
+      write_counter_clear_q <= s_axi_wdata[3];
       write_bank_q <= s_axi_wdata[6:4];
     end
   end
@@ -156,6 +159,15 @@ module lke_axi_slave (
     end
   end
 
+  // Clear the counters only while the core runs
+  always_ff @(posedge axi_clk) begin
+    if (!reset_n) begin
+      counter_clear <= 1'b0;
+    end else begin
+      counter_clear <= write_status && write_byte_q && write_counter_clear_q && core_reset_n;
+    end
+  end
+
   // Arm parity injection until a bank takes it
   assign inject_clear = inject_taken && !inject_acknowledge;
 
diff --git a/rtl/lke_core_registers.sv b/rtl/lke_core_registers.sv
index 200897c..88f6a84 100644
--- a/rtl/lke_core_registers.sv
+++ b/rtl/lke_core_registers.sv
@@ -12,6 +12,7 @@ module lke_core_registers (
   input  logic [7:0]      bank_init_done,
   input  logic [7:0]      bank_inject_taken,
   input  logic            status_clear,
+  input  logic            counter_clear,
   input  logic            inject_arm,
   input  logic [2:0]      inject_bank,
   input  logic            inject_acknowledge,
@@ -36,6 +37,7 @@ module lke_core_registers (
   localparam logic [1:0] CODE_RECIRC = 2'b11;
 
   logic       init_done;
+  logic       counter_reset_n;
   logic [3:0] grant_event;
   logic [3:0] deferred_event;
   logic [3:0] stall_event;
@@ -53,63 +55,63 @@ module lke_core_registers (
 
   lke_event_counter u_grant_counter (
     .clk         (clk),
-    .reset_n     (reset_n),
+    .reset_n     (counter_reset_n),
     .event_valid (grant_event),
     .count       (grant_count)
   );
 
   lke_event_counter u_deferred_counter (
     .clk         (clk),
-    .reset_n     (reset_n),
+    .reset_n     (counter_reset_n),
     .event_valid (deferred_event),
     .count       (deferred_count)
   );
 
   lke_event_counter u_stall_counter (
     .clk         (clk),
-    .reset_n     (reset_n),
+    .reset_n     (counter_reset_n),
     .event_valid (stall_event),
     .count       (stall_count)
   );
 
   lke_event_counter u_recirc_counter (
     .clk         (clk),
-    .reset_n     (reset_n),
+    .reset_n     (counter_reset_n),
     .event_valid (recirc_event),
     .count       (recirc_count)
   );
 
   lke_event_counter u_request_error_counter (
     .clk         (clk),
-    .reset_n     (reset_n),
+    .reset_n     (counter_reset_n),
     .event_valid (malformed),
     .count       (request_error_count)
   );
 
   lke_event_counter u_release_error_counter (
     .clk         (clk),
-    .reset_n     (reset_n),
+    .reset_n     (counter_reset_n),
     .event_valid (release_error),
     .count       (release_error_count)
   );
 
   lke_event_counter u_parity_error_counter (
     .clk         (clk),
-    .reset_n     (reset_n),
+    .reset_n     (counter_reset_n),
     .event_valid (parity_error),
     .count       (parity_error_count)
   );
 
   lke_event_counter u_accept_counter (
     .clk         (clk),
-    .reset_n     (reset_n),
+    .reset_n     (counter_reset_n),
     .event_valid (accepted),
     .count       (accept_count)
   );
 
   // Keep the largest scoreboard occupancy
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!counter_reset_n) begin
       peak_occupancy <= 6'd0;
     end else if (occupancy > peak_occupancy) begin
       peak_occupancy <= occupancy;
@@ -144,6 +146,22 @@ module lke_core_registers (
     end
   end
 
+  // Clear the counters and the peak once per write, one core cycle after the write reaches the core
+  logic counter_clear_seen;
+  logic counter_clear_pulse;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      counter_clear_seen <= 1'b0;
+      counter_clear_pulse <= 1'b0;
+    end else begin
+      counter_clear_seen <= counter_clear;
+      counter_clear_pulse <= counter_clear && !counter_clear_seen;
+    end
+  end
+
+  assign counter_reset_n = reset_n && !counter_clear_pulse;
+
   // Hold the bank's one-cycle taken pulse until the AXI side acknowledges it
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff --git a/rtl/lke_top.sv b/rtl/lke_top.sv
index ee16ab2..4246f99 100644
--- a/rtl/lke_top.sv
+++ b/rtl/lke_top.sv
@@ -556,6 +556,7 @@ module lke_top #(
   logic        parity_sticky;
   logic        inject_taken;
   logic        status_clear;
+  logic        counter_clear;
   logic        inject_arm;
   logic [2:0]  inject_bank;
   logic        inject_acknowledge;
@@ -588,6 +589,7 @@ module lke_top #(
     .bank_init_done      (trunk_init_done),
     .bank_inject_taken   (trunk_inject_taken),
     .status_clear        (status_clear),
+    .counter_clear       (counter_clear),
     .inject_arm          (inject_arm),
     .inject_bank         (inject_bank),
     .inject_acknowledge  (inject_acknowledge),
@@ -641,6 +643,7 @@ module lke_top #(
     .accept_count        (accept_count),
     .peak_occupancy      (peak_occupancy),
     .status_clear        (status_clear),
+    .counter_clear       (counter_clear),
     .inject_arm          (inject_arm),
     .inject_bank         (inject_bank),
     .inject_acknowledge  (inject_acknowledge)
