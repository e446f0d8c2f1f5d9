Izumora-LKE interface
=====================

Izumora-LKE serializes the packets of one flow at two lock points of a
match-action pipeline. A packet acquires a lock at the entry stage of its lock
point and releases it at the exit stage. Each lock point has an acquire port and
a release port, so the engine has four request channels and four response
channels. This document gives everything that you can see at those ports and at
the AXI4-Lite registers, and it is written so that you can verify the engine
from it.

Ports
-----

============================  =====  =====  ===================================================
Port                          Dir    Width  Description
============================  =====  =====  ===================================================
``clk``                       in     1      core clock, 0.909 ns (1.1 GHz grade) or 0.833 ns
                                            (1.2 GHz grade)
``axi_clk``                   in     1      AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned
                                            within +-50 ps of those of ``clk`` at the pins
``rst_n``                     in     1      core reset, active low, asynchronous assertion
``axi_rst_n``                 in     1      AXI4-Lite reset, active low, asynchronous assertion
``scan_en``                   in     1      scan shift enable, low in functional mode
``scan_in``                   in     17     scan chain inputs, [15:0] on ``clk``, [16] on ``axi_clk``
``scan_out``                  out    17     scan chain outputs
``P_req_valid``               in     1      request valid, for P in ``acq0``, ``acq1``, ``rel0``, ``rel1``
``P_req_ready``               out    1      request ready, driven from flip-flops
``P_req_data``                in     44     request, see below
``P_rsp_valid``               out    1      response valid, driven from flip-flops
``P_rsp_data``                out    10     response, see below
``s_axi_aw*``                 --     --     ``awvalid``, ``awready``, ``awaddr[11:0]``
``s_axi_w*``                  --     --     ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``                  --     --     ``bvalid``, ``bready``, ``bresp[1:0]``
``s_axi_ar*``                 --     --     ``arvalid``, ``arready``, ``araddr[11:0]``
``s_axi_r*``                  --     --     ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
============================  =====  =====  ===================================================

Ports ``acq0`` and ``rel0`` belong to lock point 0, and ``acq1`` and ``rel1`` to
lock point 1. A request transfers at a rising edge of ``clk`` at which
``P_req_valid`` and ``P_req_ready`` are both high. ``P_req_valid`` may fall
again before its request transfers. The response channels have no
ready, because the pipeline stage always takes its response, and a response is
sampled at the rising edge of ``clk`` that follows the cycle in which
``P_rsp_valid`` is high. The AXI4-Lite slave follows the AXI4-Lite protocol on
``axi_clk`` and has no ``PROT`` signals.

Requests and responses
----------------------

=========  ==========  ==============================================
Bits       Field       Description
=========  ==========  ==============================================
[43]       lock point  0 or 1
[42:40]    opcode      3'b001 ACQUIRE, 3'b010 TRY_ACQUIRE, 3'b011 RELEASE
[39:32]    context     packet context, returned in every response
[31:0]     key         flow key
=========  ==========  ==============================================

========  =======  =============================================================
Bits      Field    Description
========  =======  =============================================================
[9:8]     code     2'b00 GRANT, 2'b01 DEFERRED, 2'b10 STALL, 2'b11 RECIRC
[7:0]     context  context of the request that is answered
========  =======  =============================================================

ACQUIRE and TRY_ACQUIRE belong on acquire ports and RELEASE on release ports.
A request is malformed when its opcode is reserved (3'b000 or 3'b100 to
3'b111), when its opcode belongs to the other kind of port, or when its lock
point is not the port's own. A malformed request is counted once in
REQUEST_ERROR_COUNT and is then processed by its port, so that no packet can
loop on it:

- the port's own lock point is used;
- on an acquire port, every opcode other than TRY_ACQUIRE is processed as
  ACQUIRE;
- on a release port, every opcode is processed as RELEASE.

A STALL on an acquire port means that the packet is parked in a wait list. It is
always followed later by exactly one DEFERRED with the same context on the same
acquire port, unless a core reset comes first. GRANT, DEFERRED and RECIRC are
final answers.

Locks and hashing
-----------------

A lock is named by its lock point and a 31-bit hash ``h`` of the key. Bit ``i``
of the hash (``i`` from 0 to 30) is the exclusive OR of the eight key bits
``key[(i + o) mod 32]`` for ``o`` in {0, 5, 9, 14, 18, 23, 27, 31}. Two keys
with the same hash and lock point share one lock, which serializes their
packets and never grants one lock twice.

The hash selects the bank (``h[2:0]``), the set in that bank and the tag
(``h[30:11]``). A way holds one lock entry with its owner context, its lock
point and a waiter bit, and each set has four ways. The engine comes with one
of two table geometries, which ID tells apart (see `AXI4-Lite registers`_):

======================  ================  ==============  ===========  ==============
Geometry                Set               Sets in a bank  Locks in a   Locks in the
                                                          bank         engine
======================  ================  ==============  ===========  ==============
default                 ``h[10:3]``       256             1,024        8,192
large table             ``h[11:3]``       512             2,048        16,384
======================  ================  ==============  ===========  ==============

In the large table ``h[11]`` is both a set bit and the lowest tag bit. Each bank
also has a wait list of 32 entries shared by all its sets.

A set is full when all four of its ways hold valid locks. Two locks, of either
lock point, fall into the same set when their hashes agree in ``h[10:0]`` at the
default geometry and in ``h[11:0]`` in the large table. An ACQUIRE or
TRY_ACQUIRE that does not find its lock in a full set gets RECIRC and changes
nothing (see `Lock states`_). At the default, four held locks whose hashes
agree in ``h[10:0]`` therefore turn away a fifth, and in the large table only
locks that also agree in ``h[11]`` compete for one set. Every other behaviour at
the ports is the same at both geometries.

Lock states
-----------

An operation finds its lock in the set when a valid way has the same tag and
lock point. A way that failed a parity check is kept as *lost*: it holds no
known lock, it is not free, and it belongs to the first lock of its set that its
owner releases without finding it. A lost way that no release has recovered
becomes free again when it has been lost longer than any packet can hold a lock
(see below). The table gives the outcome of each operation. Each parked waiter
waits behind one owner of its lock: the owner when it parked, and after each
hand-over of that lock the new owner. The hold-off is the time after a core
reset in which a packet may still release a lock that it held before the reset
(see `Resets`_).

===================  ================================================  ==========  =================================================
Request              State found                                       Response    Effect
===================  ================================================  ==========  =================================================
ACQUIRE, TRY         held by the same context                          GRANT       none
ACQUIRE, TRY         not found, a lost way in the set                  RECIRC      none
ACQUIRE, TRY         not found, a free way in the set                  GRANT       lowest free way allocated, owner is the context, waiter bit set if waiters of the lock are parked
ACQUIRE, TRY         not found, no free way                            RECIRC      none
ACQUIRE              held by another context, wait list not full       STALL       parked, waiter bit set
ACQUIRE              held by another context, wait list full           RECIRC      none
TRY_ACQUIRE          held by another context                           RECIRC      none
RELEASE              held by the same context, no waiter               GRANT       entry freed
RELEASE              held by the same context, waiter bit set          GRANT       oldest waiter becomes owner, DEFERRED to it
RELEASE              held by another context                           GRANT       none, release error counted
RELEASE              not found, waiters of the lock parked behind      GRANT       oldest waiter becomes owner of the lowest lost way, else of the lowest free way, DEFERRED to it, release error counted
                     the context
RELEASE              not found, waiters parked behind the context,     RECIRC      none, release error counted
                     no lost or free way
RELEASE              not found, waiters parked behind another context  GRANT       none, release error counted
RELEASE              not found, no waiter, a lost way in the set,      GRANT       lowest lost way freed, release error counted
                     after the hold-off
RELEASE              not found, no waiter, a lost way in the set,      GRANT       none, release error counted
                     during the hold-off
RELEASE              not found, no waiter, no lost way                 GRANT       none, release error counted
any                  parity error in a way of the set                  RECIRC      every failing way made lost, parity error counted
===================  ================================================  ==========  =================================================

The parity check comes first: an operation that reads a failing way gets RECIRC
and changes nothing else, whatever its lock state. When its packet returns, the
failing way is lost and the table applies.

When a release hands a lock over, the oldest waiter of that lock becomes its
owner and gets DEFERRED on the acquire port of the lock point. The waiter bit
stays set while other waiters of that lock remain.

When a release does not find its lock, the lock's entry was lost, or the
release comes from a packet that held the lock before a core reset, or it is in
error. Waiters are parked only on held locks, so if waiters of the released lock
are parked behind the releasing context, its entry was lost: the oldest waiter
becomes the owner of the lowest lost way (or, if the set has none, of the lowest
free way) and gets DEFERRED, and the waiter bit is set while others remain. A
release from any other context changes nothing. If no waiter is parked, the
lowest lost way of the set is taken to have held the released lock and becomes
free, but only after the hold-off. During the hold-off such a release can't be
told from the release of a lock held before the reset, so it changes nothing
and the lost way becomes free by expiry. Waiters are never dropped after a
parity error: a packet parked on a lock whose entry was lost gets its DEFERRED
when the owner's release arrives. A release with waiters in a set that has
neither a lost nor a free way gets RECIRC and is retried. With a single parity
error in a set, and every lock released within the limit below, the owner's
release always finds its lock or a lost way, so the hand-over to a free way and
this RECIRC need a second fault or a lock held past the limit. Each RECIRC of
such a release counts as a release error, and so does its final GRANT. One
parity error never gives a lock two owners, whatever releases of locks held
before a core reset arrive.

A lost way expires and then counts as a free way. Let R be the edge at which
the RECIRC of the operation that found its parity error is sampled. An
operation that issues less than 30,000 cycles after R still finds the way lost,
and one that issues 32,768 cycles or more after R finds it free. A parity error
restarts this time for every way of its set that is still lost at that moment,
so that two errors in one set cannot free a way while a lock granted between
them is still held. A way that has become free stays free until it is written
again, apart from the wrap of its age described below. The pipeline
must release every lock within 30,000 cycles of its grant, so by then the
packet that held the lost way has left its locked section. The age is measured
modulo 2^31 cycles, so a lost way that no operation has rewritten counts as
lost again for up to 32,768 cycles once in every 2^31 cycles. That costs
RECIRCs and never a wrong grant. This
rule also frees a way whose upset struck while it was free, which no release
would ever recover.

A second fault can still give a lock two owners. After the hold-off, a release
of a lock that its packet does not hold, in a set with a lost way and no
waiters of that lock, frees that way as if its owner had released it. That
needs a parity error and a release in error at once, or a lock held before a
core reset and released after the hold-off, past the limit below.

Parity errors can be forced for testing through PARITY_INJECT: the next entry
write in the selected bank that leaves a valid entry (an allocation, a park,
which rewrites the entry with its waiter bit, or an owner change) is written
with its parity bit inverted. One write of PARITY_INJECT injects at most one
error, and a write replaces an arm that no bank has taken. A take clears the
arm that it took and no other. A write applies to the operations that issue
from edge B-1 on, where B is the edge at which its ``s_axi_bvalid`` rises and
the edges of ``clk`` are numbered from B as in `Counter clear`_.

Order where requests meet
-------------------------

**Operations on one lock.** The engine never has two operations on one lock in
flight. A request issues from its port buffer only when no issued operation of
the same lock point and the same ``h[15:0]`` is still waiting for its response,
so keys that differ only in ``h[30:16]`` are serialized too. An operation that
issues at edge I holds its lock until edge I+7, so the next operation on that
lock issues at I+8 at the earliest. Operations on one lock take effect in the
order in which they issue.

**Equal locks on several ports.** When the heads of several port buffers name
the same lock point and the same ``h[15:0]``, only the oldest of them may issue.
A head is older than another when it reached the head of its buffer in an
earlier cycle. Heads that reached the head in the same cycle are ordered acq0,
acq1, rel0, rel1, oldest first. If the oldest is held back for any reason, none
of the others issues in its place. For example, a RELEASE that waits on
``rel0`` while new ACQUIREs of the same key keep arriving on ``acq0`` issues
before any ACQUIRE that reached the head of ``acq0`` after it.

**A release racing an acquire.** If a RELEASE and an ACQUIRE of one lock by
another context meet, the order above decides. When the RELEASE issues first,
the ACQUIRE then finds the lock free (GRANT) or handed to a waiter (STALL or
RECIRC). When the ACQUIRE issues first, it gets STALL and is granted by the
RELEASE as the newest waiter of the lock.

**Different locks of one bank.** Requests for one bank are taken one per cycle
by a round-robin arbiter over the four ports, whose priority moves past the
port that won. Only heads that nothing else holds back take part. After a core
reset the order is acq0, acq1, rel0, rel1, and after a grant the ports that
follow the winner in that order come first. A port that loses retries in the
next cycle. Each port allocates its scoreboard entries from its own slice of
``SB_ENTRIES / 4`` entries. ``SB_ENTRIES`` is 32, so each port has 8, which
is enough for one issue in every cycle.

**Waiters.** The waiters of one lock are granted in the order in which they were
parked. The wait list is shared by the whole bank, and a park into a full wait
list gets RECIRC.

**Deferred grants.** DEFERRED responses of an acquire port leave in the order in
which the releases that made them were decided. An immediate response (GRANT,
STALL or RECIRC to a request of that port) always takes the response slot, and
a DEFERRED waits in a queue of 16 entries for a free slot. The acquire port
leaves an issue slot empty for each queued DEFERRED that has no free response
slot yet, so the queue never holds more than 8 grants and every DEFERRED leaves
within the bound below.

Timing at the ports
-------------------

Latency counts from the rising edge of ``clk`` at which a request transfers to
the edge at which the pipeline samples its first response.

=====================================================  ================
Figure                                                 Value
=====================================================  ================
first response, no contention, every bank              9 cycles
from transfer to issue, no contention                  1 cycle
deferred grant, from the release's GRANT to DEFERRED   at most 8 cycles
request at port head, until it issues                  see below
sustained throughput, uniformly hashed flows           at least 2.8 operations per cycle
=====================================================  ================

Each port buffer holds two requests. ``P_req_ready`` is registered, and it is
high in a cycle exactly when the port buffer holds at most one request, the core
is out of reset and every bank has cleared its lock table. It falls at the edge
after a request is registered when the head cannot issue and a second request
arrives, so a scoreboard stall reaches the registered ready in the cycle after
the request is registered.

A request at the head of its port buffer issues within a bounded number of
cycles. The oldest head of a lock on a release port waits at most 7 cycles for
the scoreboard entry of an earlier operation on its lock and 3 cycles for the
bank arbiter, so it issues within 11 cycles. A younger head of the same lock
issues at most 11 cycles after the older one. An acquire port also holds back
while its deferred grants drain: it issues at an edge only while, of the 7
edges before it, those at which it issued nothing are at least as many as its
DEFERREDs queued in the cycle that ends there. A DEFERRED is queued from the
cycle in which its release's GRANT is valid until the cycle before its own.
Each DEFERRED that arrives while it holds back adds a cycle, and at most 256
waiters (32 in each of eight banks) can be parked on one lock point, so no
request waits longer than 279 cycles at the head of its buffer. Without parked
waiters the bound is 23 cycles. Its first response comes 8 cycles after it
issues.

AXI4-Lite registers
-------------------

Addresses are byte offsets. Every register is 32 bits wide. Counters wrap at
2^32 and are cleared by a core reset and by a counter clear (see `Counter
clear`_).

=======  ====================  ===========  ===================================================================
Offset   Register              Access       Contents
=======  ====================  ===========  ===================================================================
0x000    ID                    RO           0x4C4B4502, or 0x4C4B4512 with the large table, the engine and its revision (see below)
0x004    STATUS                RO, W1C      [0] ready: out of reset and every bank cleared; [1] parity error seen since core reset (write 1 to clear); [2] core in reset; [3] reads 0, write 1 to clear the counters and SB_PEAK
0x010    PARITY_INJECT         RW           [0] arm, cleared when a bank takes the injection; [6:4] bank
0x020    GRANT_COUNT           RO           GRANT responses at the four ports
0x024    DEFERRED_COUNT        RO           DEFERRED responses at the acquire ports
0x028    STALL_COUNT           RO           STALL responses
0x02C    RECIRC_COUNT          RO           RECIRC responses
0x030    REQUEST_ERROR_COUNT   RO           malformed requests accepted
0x034    RELEASE_ERROR_COUNT   RO           releases of a free or foreign lock, recoveries of lost ways
0x038    PARITY_ERROR_COUNT    RO           operations that found a parity error
0x03C    SB_PEAK               RO           largest scoreboard occupancy since core reset or counter clear
0x040    ACCEPT_COUNT          RO           requests accepted at the four ports
=======  ====================  ===========  ===================================================================

GRANT_COUNT, DEFERRED_COUNT, STALL_COUNT and RECIRC_COUNT count a response, and
RELEASE_ERROR_COUNT and PARITY_ERROR_COUNT the error that a response reports, in
the cycle in which ``P_rsp_valid`` is high. ACCEPT_COUNT counts a request, and
REQUEST_ERROR_COUNT a malformed one, in the cycle after the edge at which it
transfers. Other fields read as 0.

ID reads 0x4C4B45 (ASCII "LKE") in bits [31:8] and the revision in bits [7:0].
Bits [7:4] of the revision give the table geometry (0 for the default, 1 for the
large table) and bits [3:0] the lock timing. Software can tell the revisions
apart by it:

========  ==========  ==============  =========================================================
Revision  ID          Sets in a bank  Lock hold limit (see `Lock states`_)
========  ==========  ==============  =========================================================
0x01      0x4C4B4501  256             15,000 cycles; a lost way is free 16,384 cycles after R
0x02      0x4C4B4502  256             30,000 cycles; a lost way is free 32,768 cycles after R
0x12      0x4C4B4512  512             30,000 cycles; a lost way is free 32,768 cycles after R
========  ==========  ==============  =========================================================

The two speed grades behave alike cycle for cycle and both read revision 0x02,
so software cannot tell them apart by ID. The large table is built in the
1.2 GHz grade only. The lock hold limit is in cycles of
``clk``, so it is 27.3 us in the 1.1 GHz grade and 25.0 us in the 1.2 GHz
grade, and a pipeline that moves to the faster grade must release each lock
within the shorter time.

The slave answers SLVERR, with read data 0, to an address that
is not in the table, to an address whose bits [1:0] are not zero, and to a write
of a read-only register other than STATUS. A write to STATUS is answered OKAY,
during a core reset too. It clears bit 1 when ``wdata[1]`` and ``wstrb[0]`` are
set, clears the eight counters and SB_PEAK when ``wdata[3]`` and ``wstrb[0]``
are set, and has no other effect. A write to PARITY_INJECT with
``wstrb[0]`` low changes nothing. The slave takes one read and one write at a
time, and the write address and write data may arrive in either order.

PARITY_INJECT and the AXI4-Lite slave are reset by ``axi_rst_n`` only. STATUS
and the counters are reset by ``rst_n`` only. While the core is in reset the
slave keeps working: counters read 0, STATUS reads with bit 2 set, and a write
to STATUS has no effect. Bits 0 and 2 of STATUS change at the first rising edge
of ``clk`` after ``rst_n`` falls (edge R of `Resets`_). Bit 2 clears at the edge
at which the core leaves reset, and bit 0 rises with the readies.

Counter clear
~~~~~~~~~~~~~

A counter clear is a write to STATUS with ``wdata[3]`` and ``wstrb[0]`` set. It
sets the eight counters (0x020 to 0x038 and 0x040) and SB_PEAK to 0, and nothing
else: locks, wait lists, requests in flight, STATUS and PARITY_INJECT are
unchanged, and the write is answered OKAY like any write to STATUS.

Let B be the rising edge of ``axi_clk`` at which ``s_axi_bvalid`` of the write
rises. B is the first rising edge of ``axi_clk`` after both the address and the
data of the write have transferred. Number the rising edges of ``clk`` from B,
which is one of them. An event is counted at the edge that ends its cycle, as
given above.

- The clear acts at edge B+2: the counters and SB_PEAK read 0 after it.
- Events counted up to and including edge B+1, in every ``clk`` cycle of the
  AXI write (address, data and response phases), are counted as usual and
  then cleared.
- Events of the cycle that ends at edge B+2, the cycle of the clear, at any of
  the four ports, are not counted, because the clear takes precedence as a core
  reset does.
- Events from the cycle that ends at edge B+3 on are counted from 0.
- SB_PEAK is 0 after edge B+2. It follows the scoreboard occupancy one cycle
  late, so after edge B+2+k, for k of 1 or more, it holds the largest occupancy
  of the cycles that begin at edges B+1 to B+k. An entry that is still in the
  scoreboard in the cycle that begins at B+1, even one that leaves it at B+2,
  counts. SB_PEAK reads 0 after a clear only while the scoreboard has stayed
  empty since that cycle.
- One write clears once. The next write to STATUS can raise ``s_axi_bvalid`` 6
  cycles of ``clk`` later at the earliest and clears at its own B+2, so two
  back-to-back clears each act once, and the events between them are counted
  and then cleared by the second.
- A read returns the value that a counter or STATUS holds after the ``clk``
  edge just before the edge at which ``s_axi_rvalid`` rises. A read whose
  ``s_axi_rvalid`` rises at B+4 or later returns the count since the clear, one
  whose ``s_axi_rvalid`` rises at B+2 or earlier the value before it. A read
  whose address transfers after the write response is always of the first kind.
- When bit 1 is set too, the parity bit is cleared at edge B+1, unless a parity
  error is counted at that edge, as in a write of bit 1 alone. A parity error
  in the cycle of the clear then sets bit 1 again while PARITY_ERROR_COUNT
  reads 0 after the clear.
- The write clears only if the core left reset before edge B. During a core
  reset, and when the core leaves reset at edge B itself, the write is answered
  OKAY and nothing is cleared, and the reset holds the counters at 0. A write
  whose edge B is the first or a later edge after the core leaves reset clears
  normally. If the core enters reset before B+2, the reset clears everything.
- During an AXI4-Lite reset no write transfers, so there is no clear. The slave
  enters reset at the first rising edge of ``axi_clk`` after ``axi_rst_n`` falls
  (a fall within the setup and hold window of an edge takes effect at that edge
  or the next). If that edge comes before B, the write is dropped and nothing is
  cleared. If it is B itself, ``s_axi_bvalid`` stays low, but the write acts:
  the counter clear at B+2 and the clear of bit 1 at B+1. The first write after
  the slave leaves reset clears normally, also when its ``s_axi_bvalid`` rises
  at the earliest edge that the handshakes allow.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer and a reset register in its own clock domain. The logic behind a
port leaves reset at the third rising edge of its clock after the reset input
rises, and a ready is the AND of its registered value and the reset register of
every domain behind the port. No handshake completes on a port while the logic
behind it is in reset, and no ready changes between clock edges.

====================  ========================  =========================================================
Reset                 Minimum length            Effect
====================  ========================  =========================================================
``rst_n`` alone       8 cycles of ``clk``       port buffers, scoreboard, banks, wait lists, deferred
                                                queues, counters and STATUS cleared; every lock freed
``axi_rst_n`` alone   4 cycles of ``axi_clk``   AXI4-Lite slave and PARITY_INJECT cleared
both                  both of the above         everything
====================  ========================  =========================================================

During a core reset alone, requests in flight and parked waiters get no
response, and the pipeline must treat the reset as cancelling them. Let edge R
be the first rising edge of ``clk`` after ``rst_n`` falls. The request readies
are low from edge R on, so the last request that can transfer does so at R, and
it is cancelled too. A response can still be sampled at R and at R+1, and none
is sampled from R+2 on. After ``rst_n`` rises, each bank clears its lock table
in 128 cycles, and the four readies rise together at the 136th rising edge of
``clk`` after ``rst_n`` rises. A packet that held a lock before the
reset will release a free lock afterwards. That release gets GRANT and is
counted as a release error, so the packet never loops. Every core reset, the
power-up reset too, starts the hold-off of `Lock states`_, which lasts longer
than the lock hold limit. It covers the operations that issue at the first
32,769 rising edges of ``clk`` after ``rst_n`` rises, the readies' edge being
the 136th. A release that issues at the 32,770th edge or later is after it.
The reset clears an injected error with the table. An injection taken by an
operation issued fewer than 8 cycles before edge R can stay armed, and the
first entry write after the reset that the injection selects (see `Lock
states`_) then takes it.

During an AXI4-Lite reset alone, the request ports keep working. AWREADY, WREADY
and ARREADY are low from the first rising edge of ``axi_clk`` after
``axi_rst_n`` falls until the slave leaves reset, and a transfer that was in
progress is dropped. An armed injection is disarmed, and no operation that
issues after the edge at which the slave enters reset takes it.

Scan
----

Scan chains stay within one clock domain. In shift mode ``scan_en`` is high and
both clocks run at 10 ns. Chains 0 to 15 hold the core-domain flip-flops of the
spine and of the eight banks, and chain 16 holds the AXI4-Lite domain. Scan data
is not specified beyond each chain shifting its input to its output. In
functional mode ``scan_out`` is not specified, and neither is ``P_rsp_data``
while ``P_rsp_valid`` is low.
