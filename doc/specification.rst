Izumora-LKE specification
=========================

Izumora-LKE is the flow-lock engine of a SmartNIC match-action pipeline. The
chip has four pipelines with one engine each. Within one pipeline the engine
serializes the packets of a flow at two lock points: a packet acquires the lock
of its flow at the entry stage of a lock point and releases it at the exit
stage, so that no two packets of one flow are between those stages at once.
The engine is built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V,
100 C), with hold closed at the fast corner too.

What the engine does at its ports and registers is specified in the
Izumora-LKE interface document. This document describes how it is built: its
units, pipeline, clocking, reset, floorplan and power, and it derives the main
sizes and margins.

Structure
---------

The design has two levels.

==============  ===========================================================  ===============
Level           Contents                                                     Planned cells
==============  ===========================================================  ===============
``lke_bank``    one lock bank: 1,024 entries in four 128x64 two-port SRAMs,  22,000
                the read-compare-write pipeline and a 32-entry wait list
``lke_top``     the spine (port buffers, scoreboard, crossbars, trunk,       18,000
                response gather, AXI4-Lite slave) and ``u_bank0`` to
                ``u_bank7``
==============  ===========================================================  ===============

The bank is hardened once and placed eight times, as four mirrored pairs on
either side of the spine, so the unique logic is about 40,000 cells and the
engine about 194,000 cells as placed. The cell counts of the first synthesis
are in the section on sizes.

Spine
~~~~~

The spine holds four port buffers, the hazard scoreboard, the 4-by-8 request
crossbar with a round-robin arbiter per bank, the trunk registers, the 8-by-4
response gather with a deferred-grant queue per acquire port, the AXI4-Lite
slave with its registers and counters, the reset synchronizers and the clock
gates.

Each port buffer holds two requests. The key hash is computed between the
request pins and the buffer, so that the scoreboard can compare hashes in the
cycle after a request is registered. The hash has three XOR2 levels, because
the release ports leave only 382 ps (909 - 500 - 27) after their input delay.

The scoreboard has ``SB_ENTRIES`` entries, split into four slices of
``SB_ENTRIES / 4``, one per port. An entry holds the lock point and ``h[15:0]``
of an issued operation, from its issue until its first response reaches the hub
response register. In the cycle after a request reaches the head of its buffer,
the scoreboard compares its lock with every valid entry and with the other
heads, applies the age order between heads of one lock, takes the bank's
round-robin grant and the deferred-queue throttle, allocates an entry in the
port's slice and computes the next registered ready. This loop is the spine's
critical path.

Bank
~~~~

The bank takes one operation per cycle. Its pipeline reads the four ways of the
set, compares them, decides and writes back.

======  ===========================================================================
Stage   Work
======  ===========================================================================
E       bank input register, SRAM read address presented
E+1     SRAM takes the read address, data valid 218 ps later (typical view only)
E+2     compare register: ways compared, forwarding applied, parity checked, wait
        list searched
E+3     decide: result, entry and wait-list writes and the response registered
======  ===========================================================================

The compare stage forwards the registered writes of older operations, including
the write that the SRAM takes on the same edge as the read. The result of the
operation just ahead exists only at the end of its decide stage, so the decide
stage merges that registered result (the way states of the set, and the wait
list's count, free slot and ranks) into its own decision as a one-cycle loop.
The scoreboard never lets two operations on one lock into the pipeline, but
operations on other locks of a set can follow each other in every cycle.

An entry is 32 bits: valid, tag[19:0], owner context[7:0], lock point, waiter
and even parity. SRAM ``w`` holds way ``w`` of every set, with ``set[7:1]`` as
the address and ``set[0]`` selecting the half word, written with the word mask.
A lost way is stored as valid low and waiter high, with the bank's period
count in its tag field. The period count advances once every 1,024 cycles, and
the compare stage classes a lost way whose stamp is 16 or more periods old as
free. It does so with two 16-bit equality compares on the high bits of the
stamp and of a registered copy of the count less one, so the expiry is no
deeper than the tag compare. After reset the bank writes
zeros to all 128 addresses of its four SRAMs, which takes 128 cycles, and then
raises ``init_done``.

The wait list has 32 entries. Each holds the lock, the waiting context and a
rank, the number of waiters of the same lock parked before it. The oldest
waiter of a lock has rank 0, and a hand-over decrements the ranks of the others.

Pipeline and latency
--------------------

A request accepted at edge A is sampled by the pipeline with its first response
at A+9, the same for every bank.

=======  ========================================================================
Edge     Stage
=======  ========================================================================
A        request accepted into the port buffer
A+1      scoreboard, arbitration and allocation done; launch register of the bank
A+2      trunk register next to the bank pair
A+3      bank input register
A+4      SRAM read
A+5      bank compare register
A+6      bank decide, response at the bank's output register
A+7      trunk return register
A+8      hub response register, drives ``P_rsp_*``
A+9      the pipeline samples the response
=======  ========================================================================

Every bank has the same number of trunk registers, so the latency is the same
for every bank. Nine cycles leave one cycle of margin under the limit of ten.

Sizes
-----

The first synthesis of both levels, with every register kept and the scan flops
not yet swapped in, gave the counts below. They are far below the estimates of
the plan, mostly because the lock entries live in the SRAMs and the wait list
and scoreboard are small. The scoreboard size ``SB_ENTRIES`` is the parameter
that moves the size most, and the accepted range is 24 to 48. It is set to 48,
the end of the range nearest the planned size. No logic was added or removed to
reach a count.

==============================  =============  ===================
Level                           Planned cells  First synthesis
==============================  =============  ===================
``lke_bank`` (one copy)         22,000         see the run records
spine of ``lke_top``            18,000         see the run records
engine as placed                194,000        see the run records
==============================  =============  ===================

Scoreboard
~~~~~~~~~~

An entry is allocated at A+1 and freed when the response enters the hub
register at A+8, and the freed entry can be allocated again by the issue decided
in the next cycle, so an entry serves one operation every 8 cycles. A port that
issues in every cycle therefore needs 8 entries. With 48 entries each port has a
slice of 12, so the slice never limits a port, and the bank conflicts of uniform
traffic (about 3.26 operations per cycle in a cycle model of four ports, eight
banks and a round-robin arbiter per bank) set the throughput. At 32 entries the
slices of 8 would still cover one operation per cycle and port. The testbench
measures the throughput at the chosen size.

Deferred-grant queue
~~~~~~~~~~~~~~~~~~~~

A release issued at A+1 brings its DEFERRED to the hub at A+8, so at most 7
releases of one lock point are in flight. Only ``rel0`` releases locks of lock
point 0, and only ``rel1`` those of lock point 1, so each acquire port receives
at most one DEFERRED in a cycle. The acquire port issues only while the empty
issue slots of its last 7 cycles are at least as many as its queued grants.
Because the difference between queued grants and empty slots can grow by at
most one in a cycle, and cannot grow in a cycle in which the port holds back,
the queue never holds more than 8 grants, and a queued grant reaches its port
within 8 cycles. The queue has 16 entries, so the second condition, free space
at least the releases in flight plus one, never binds. It stays as a guard.

Trunk
~~~~~

The hub stands in the spine at c2, so the farthest banks (c0 and c4) are about
two columns away, near 100 um of wire each way. A buffered wire in ASAP7 covers
that in well under half a cycle, so one trunk register in each direction is
enough. It stands next to each bank pair, and every bank has the same depth, so
the latency is the same for every bank.

Clocking
--------

``clk`` clocks the core: the port buffers, scoreboard, crossbars, trunk, gather,
counters and every bank. ``axi_clk`` is ``clk`` divided by two outside the
engine with its rising edges aligned to those of ``clk``, so the two clocks are
related and every path between them is timed as a synchronous path, with no
synchronizer. The AXI4-Lite slave and its writable registers run on
``axi_clk``. The counters and STATUS run on ``clk`` and are read across that
synchronous boundary.

The spine builds one tree on ``clk`` that reaches its own registers and the
clock pins of the eight banks, balanced with the insertion delay that the
bank's timing view gives. ``axi_clk`` has a small tree at the west end of the
spine, balanced to ``clk``. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind
``lke_clock_gate``, with the test enable tied to ``scan_en``. They gate the
port-buffer entries, the trunk payload registers, the wait-list entries and the
bank's pipeline registers, all of which load only under a valid operation.

In shift mode both clocks run at 10 ns with ``scan_en`` high.

Reset
-----

Each reset input is asserted asynchronously into a two-flop synchronizer of its
own domain, whose flip-flops are the only ones with an asynchronous reset. A
reset register follows the synchronizer, and every other flip-flop of the
domain takes it as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. A ready is driven from one flip-flop whose input is its
next value ANDed with the synchronizer's output, so it falls at the same edge
as the reset register and never changes between edges. The bank registers its
reset at its pins. After the core reset the bank clears its SRAMs in 128
cycles, and the spine keeps every request port not ready until all eight banks
report done.

The AXI4-Lite readies depend on the AXI4-Lite reset alone. An AXI4-Lite master
and the slave can then never disagree about a handshake when the core reset
falls between clock edges, because no ready changes between edges and none
follows a reset of another clock.

Scan
----

Scan chains stay within one clock domain and are balanced within 10%. The bank
has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top has sixteen
chains on ``clk``, through the spine and the banks, and one chain on
``axi_clk``. The scan ports stand in the RTL of both levels, with the outputs
tied low. The layout flow swaps every flip-flop for its scan twin after the
floorplan and stitches the chains by location after global placement. The
ASAP7 scan flop ``SDFHx1`` has only an inverted output, so every stage of a
chain inverts.

Floorplan
---------

The bank is sized from its synthesized cell area at 54% utilization of the
core less the SRAMs and their halos. Its four SRAMs stand in two stacked pairs
at the far end from its pins, with their pins facing the middle, and every
signal pin is on the short south edge, which faces the spine when the bank is
placed R0 in the north row.

.. image:: images/lke_bank.png
   :alt: Routed lke_bank with its four SRAMs in two pairs and its pins on the south edge

The top's outline, bank places and orientations,
pins, power grid and bump map are given in the Izumora-LKE top-level floorplan
document.

========================  ==============  ================================
Item                      Plan            As placed
========================  ==============  ================================
bank outline              55 x 110 um     43.58 x 85.05 um
top bounding box          300 x 250 um    246.7 x 200.9 um
notch                     a sixth         16.1% of the bounding box
channels between banks    at most 12 um   6.0 um, 10.4 um at c2
========================  ==============  ================================

Power
-----

The bank routes on M1 to M5 and has its supply pins on M5 straps over its
SRAMs. The straps are 0.504 um wide at a pitch of 2.976 um for each pair,
because at the top a bank's whole current runs along them to the vias of the
top's M6 straps, which stand every 2.7 um. The top routes signals on M1 to M7, joins the banks' M5 straps with M6
straps, and carries a power-only mesh on M8 and M9, fed from bumps on M9 over
the L and never over the notch. The static drop limit of 3% per rail is shared
between the levels, 2.2% for the top and 0.8% for the bank, because the drops
add. The early drop analysis of the floorplanned top set the bump map, which
the floorplan document gives.

Port budgets of the partition
-----------------------------

Every input of the bank is launched by the spine's trunk register next to the bank pair (edge A+2),
and every output is captured by the trunk return register (edge A+7). The bank registers each input
at its pins and drives each output straight from a flip-flop, so the bank's own share of a boundary
path is one register, a buffer and the wire to its pin. The rest of the 909 ps cycle belongs to the
top. Budgets count from the mean clock arrival at the bank's registers, which the top's clock tree
balances to its own.

Top's share of a boundary path at SS, 0.63 V, 100 C, with the 5% derate:

====================================================  ===========  ============
Part                                                  Input (ps)   Output (ps)
====================================================  ===========  ============
Trunk register clock to output                        70
Buffer and trunk wire, up to 60 um from the spine     50           50
Trunk return register setup                                        25
Skew between the trunk registers and the bank         30           30
Sum                                                   150          105
Budget (twice the sum, rounded up)                    300          300
====================================================  ===========  ============

The 60 um cover the 30 um spine band and half of the bank's 43.6 um edge. The factor of two covers
repeaters in the channels, the mirrored copies (MX in the south row, MY for bank 7, whose pin order
is reversed) and the clock tree's spread until the top is routed.

The bank is left 909 - 27 - 300 = 582 ps from its pin to its input register, and from its output
register to its pin. After placement the longest input path takes 57 ps and the longest output path
218 ps (a scan output whose last flop lies away from the pins), so the margin stays with the top.

==========================  ==================  ============  ============
Interface                   Ports               Input (ps)    Output (ps)
==========================  ==================  ============  ============
Requests (trunk register)   req_*, rst_n,       0 to 300
                            inject_parity
Responses (trunk return)    rsp_*, dfr_*,                     0 to 300
                            inject_taken,
                            init_done
Scan                        scan_in, scan_out   0 to 300      0 to 300
==========================  ==================  ============  ============

The minimum of 0 ps holds every input and output for hold against the mean clock arrival, so hold
repair at the bank's pins covers the fastest trunk path. Shift mode keeps the same budgets, because it
uses the same wires.
