Izumora-LKE specification
=========================

Izumora-LKE is the flow-lock engine of a SmartNIC match-action pipeline. The
chip has four pipelines with one engine each. Within one pipeline the engine
serializes the packets of a flow at two lock points: a packet acquires the lock
of its flow at the entry stage of a lock point and releases it at the exit
stage, so that no two packets of one flow are between those stages at once.
The engine is built in ASAP7 in two speed grades, 1.1 GHz and 1.2 GHz at the
slow corner (SS, 0.63 V, 100 C), with hold closed at the fast corner too.

What the engine does at its ports and registers is specified in the
Izumora-LKE interface document. This document describes how it is built: its
units, pipeline, clocking, reset, floorplan and power, and it derives the main
sizes and margins. The sections up to the changes of releases 1.1 and 2.1
derive them at 1.1 GHz, and the section "1.2 GHz grade" gives what differs at
1.2 GHz.

Structure
---------

The design has two levels.

==============  ===========================================================
Level           Contents
==============  ===========================================================
``lke_bank``    one lock bank: 1,024 entries in four 128x64 two-port SRAMs,
                the read-compare-write pipeline and a 32-entry wait list
``lke_top``     the spine (port buffers, scoreboard, crossbars, trunk,
                response gather, AXI4-Lite slave) and ``u_bank0`` to
                ``u_bank7``
==============  ===========================================================

The bank is hardened once and placed eight times, as four mirrored pairs on
either side of the spine. The cell counts of both levels are given in the
section on sizes.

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
count in its tag field. The period count advances once every 2,048 cycles, and
the compare stage classes a lost way whose stamp is 16 or more periods old as
free. It does so with two 16-bit equality compares on the high bits of the
stamp and of a registered copy of the count less one, so the expiry is no
deeper than the tag compare. A core reset starts the hold-off, which ends when
the period count reaches 16 (32,768 cycles after the bank leaves reset). While
it lasts, a release that misses its lock and has no waiters frees no lost way,
since it may come from a packet that held its lock before the reset. After
reset the bank writes zeros to all 128 addresses of its four SRAMs, which takes
128 cycles, and then raises ``init_done``.

The wait list has 32 entries. Each holds the lock, the waiting context, a rank
(the number of waiters of the same lock parked before it) and the owner that
the waiter waits behind. The oldest waiter of a lock has rank 0, and a
hand-over decrements the ranks of the others and makes the new owner theirs. A
release that misses its lock hands it over only if its context is the owner
that the lock's waiters wait behind.

An armed PARITY_INJECT reaches a bank as a level on ``inject_parity`` with the
low bit of the write's generation on ``inject_generation``. While the level is
high, the first entry write that leaves a valid entry is written with its
parity inverted and reported on ``inject_taken``. The bank keeps the generation
that it took, so a later write for the same bank is taken by the first such
entry write after the new generation arrives, even while the spine still holds
the level high for the earlier take. The spine clears the arm only on a take
that returns with the current generation.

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
not yet swapped in, gave 5,419 cells for the bank and 10,308 for the spine (run
records "lke_bank, first placement" and "lke_top, first placement"). The
requirement had estimated 22,000 for the bank, 18,000 for the spine and 194,000
for the engine as placed. The real counts are far lower, mostly because the lock
entries live in the SRAMs and the wait list and scoreboard are small. No logic
was added or removed to reach a count.

The scoreboard size ``SB_ENTRIES`` is the parameter that moves the size most,
and the accepted range is 24 to 48. It is set to 32, which gives each port 8
entries. That covers one issue in every cycle, because an entry frees at the
edge where the port's eighth issue allocates (see the scoreboard section below).
A run at 48 entries reached no entry past the eighth of a slice, so the extra
entries only added cells (run record "lke_top, scoreboard of 48 entries").

The planned size of each level was corrected to its synthesis at RTL freeze,
in round figures: 6,000 cells for the bank and 10,600 for the spine. The locked
limits of sign-off set ``cells`` to 12,000 for the bank, twice its corrected
size, and to 21,000 for the spine, just under twice its corrected size.
Sign-off's size check takes that figure as the planned size, counts the
synthesized logic cells without buffers and ties, and allows at most one and a
half times the planned size. It counts 5,892 cells for the bank and 10,516 for
the spine (``build/signoff/lke_*/report.json``).

The counts below take the kit's logic cells and leave out the SRAMs, the banks
and the physical-only cells (taps, fillers and decaps). The engine is eight
banks and the spine.

===========================  ========  ======  ======  ====================================================
Count                        Bank      Spine   Engine  Source
===========================  ========  ======  ======  ====================================================
first synthesis              5,419     10,308          the first placement records named above
synthesis at RTL freeze      5,897     10,564  16,461  ``synth_cells`` of the sign-off of commit 6910076
                                               unique
corrected planned size       6,000     10,600          locked limits, comments
sign-off ``cells``           12,000    21,000          locked limits
synthesis, current RTL       5,897     10,535          ``build/lke_*/synth.count.rpt``
as placed                    6,273     13,898  64,082  ``build/lke_*/place.def``
final                        7,793     14,725  77,069  ``build/lke_*/final.v``, and ``placed_cells`` of
                                                       each level's sign-off
===========================  ========  ======  ======  ====================================================

The current RTL adds the trunk registers of the banks' reset and injection
signals (see the trunk section), and its spine synthesizes to 29 cells fewer
than at the freeze. The growth from placement to the final netlist is the clock
tree, hold repair and the repair of slew and load on the routed wires.

Scoreboard
~~~~~~~~~~

An entry is allocated at A+1 and freed when the response enters the hub
register at A+8, and the freed entry can be allocated again by the issue decided
in the next cycle, so an entry serves one operation every 8 cycles. A port that
issues in every cycle therefore needs 8 entries, and the slices of 8 never limit
a port. The bank conflicts of uniform traffic set the throughput, which the
testbench measures at 3.22 operations per cycle with a scoreboard peak of 28
entries (bench ``workload``, bank sign-off, ``build/signoff/lke_bank/report.json``).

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

The hub stands in the middle of the spine, around the channel between c2 and
c3, so the farthest banks (c0 and c4) are about two columns away, near 100 um of
wire each way. A buffered wire in ASAP7 covers that in well under half a cycle,
so one trunk register in each direction is enough. It stands next to each bank
pair, and every bank has the same depth, so the latency is the same for every
bank.

The bank's reset and injection signals have trunk registers too. Each bank gets
its own register for ``rst_n`` (``trunk_reset_n``), ``inject_parity``
(``trunk_inject_parity``) and ``inject_generation``
(``trunk_inject_generation``), and its ``inject_taken`` and ``init_done`` are
registered beside it (``trunk_inject_taken``, ``trunk_init_done``) before they
reach the status logic. Before, the central reset and status registers drove and
read these pins directly, and the top's share of those paths was far over the
bank's 300 ps budgets at SS: 503 ps on ``rst_n``, 415 ps on ``inject_parity``,
619 ps on ``inject_taken`` and 527 ps on ``init_done`` (run record "Partition
budgets in every placed context"). Placement puts the registers of the two
inputs at the bank's pins, because timing-driven placement sees the bank only
through its view. With the registers the shares are 166, 165, 125 and 128 ps
(``make check-budgets``, ``build/checks/budgets/budgets.csv``). The extra stage
delays the bank's reset by one cycle, the readies after a core reset by two, and
an injection and its taken pulse by one cycle each.

Clocking
--------

``clk`` clocks the core: the port buffers, scoreboard, crossbars, trunk, gather,
counters and every bank. ``axi_clk`` is ``clk`` divided by two outside the
engine with its rising edges aligned at the divider, so the two clocks are
related and every path between them is timed as a synchronous path, with no
synchronizer. At the engine's pins the two edges are aligned only within the
clock phase window derived below. The AXI4-Lite slave and its writable registers
run on ``axi_clk``. The counters and STATUS run on ``clk`` and are read across
that synchronous boundary.

The spine builds one tree on ``clk`` that reaches its own registers and the
clock pins of the eight banks, balanced with the insertion delay that the
bank's timing view gives. ``axi_clk`` has a small tree at the west end of the
spine, balanced to ``clk``. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind
``lke_clock_gate`` in the RTL, and the layout resizes them within the RVT ICG
family (x1 to x8DC in the final netlists). The test enable is tied to
``scan_en``. They gate the port-buffer entries, the trunk payload registers, the
wait-list entries and the bank's pipeline registers, all of which load only
under a valid operation.

In shift mode both clocks run at 10 ns with ``scan_en`` high.

Clock phase window
~~~~~~~~~~~~~~~~~~

Both clocks leave the chip's clock generator. ``axi_clk`` then passes a
divide-by-two flop and a branch of the chip's tree of its own, and chip
integration balances that branch against the branch of ``clk`` at one corner.
Three contributions remain at the engine's pins:

=======  ==============================================================
Window   Contribution
=======  ==============================================================
+-12 ps  clock-to-output of the divider flop (about 45 ps at SS and
         20 ps at FF), which the buffers of the ``clk`` branch track
         only in part once the branches are balanced at TT
+-50 ps  on-chip variation between two separate branches of about
         500 ps of chip-level insertion, derated by 0.95 early and
         1.05 late as in the engine's constraints (525 - 475 ps)
+-10 ps  residual skew between two balanced branches of a chip tree
+-72 ps  sum
=======  ==============================================================

The engine assumes a window of +-50 ps, and chip integration must hold it. The
+-50 ps window holds when each separate branch after the divider has at most
about 280 ps of insertion, (50 - 12 - 10) ps / 10%. The functional and shift
constraints model the window as clock uncertainty added on the paths between
the two clocks only, in both directions: 27 + 50 = 77 ps for setup and 8 + 50 =
58 ps for hold. Paths inside each clock keep 27 ps and 8 ps.

Before repair, the window left the paths from ``clk`` into the AXI4-Lite slave
40 ps short of hold at FF. On the final top, with the window, the paths between
the two clocks keep the slack below (func mode, one corner per timing session;
see the record of the release sign-off).

========================  ===========  ===========
Paths                     Setup, SS    Hold, FF
========================  ===========  ===========
``clk`` to ``axi_clk``    +154.0 ps    +49.2 ps
``axi_clk`` to ``clk``    +111.0 ps    +73.1 ps
========================  ===========  ===========

Reset
-----

Each reset input is asserted asynchronously into a two-flop synchronizer of its
own domain, whose flip-flops are the only ones with an asynchronous reset. A
reset register follows the synchronizer, and every other flip-flop of the
domain takes it as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. A ready is driven from one flip-flop whose input is its
next value ANDed with the synchronizer's output, so it falls at the same edge
as the reset register and never changes between edges. The core reset reaches
each bank through its trunk register and is registered again at the bank's
pins, so a bank enters and leaves reset two cycles after the spine's reset
register. After the core reset the bank clears its SRAMs in 128 cycles, and the
spine keeps every request port not ready until all eight banks report done.

The AXI4-Lite readies depend on the AXI4-Lite reset alone. An AXI4-Lite master
and the slave can then never disagree about a handshake when the core reset
falls between clock edges, because no ready changes between edges and none
follows a reset of another clock.

Scan
----

Scan chains stay within one clock domain and are balanced within 10%. The scan
ports stand in the RTL of both levels, with the outputs tied low. The layout
flow swaps every flip-flop for its scan twin after the floorplan and stitches
the chains by location after global placement. The ASAP7 scan flops (``SDFH``,
x1 to x4 in the final netlists) have only an inverted output, so every stage of
a chain inverts.

The bank has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top has
sixteen chains on ``clk`` and one on ``axi_clk``. Each ``clk`` chain takes a
segment of the spine's flops, cut west to east, and two chains of the nearest
bank, in this order: ``scan_in``, spine flops, the first bank chain, one spine
flop, the second bank chain, one spine flop, ``scan_out``. A bank's scan pins
therefore meet only spine registers, never a top port or another bank, and the
bank's port budgets hold on the scan paths too. Before this order, the ends of
bank chains 1 and 3 went straight to top ports with a share of 534 ps (run
record "Partition budgets in every placed context").

=====================  ==========================================  ==============================
Chains                 Contents                                    Length
=====================  ==========================================  ==============================
bank, 0 to 3           the bank's flops                            integration notes, section
                                                                   Scan
top, 0 to 15 (clk)     each a segment of spine flops and two bank  integration notes, section
                       chains                                      Scan, table
top, 16 (axi_clk)      the flops of the AXI4-Lite domain           integration notes, section
                                                                   Scan, table
=====================  ==========================================  ==============================

Floorplan
---------

The bank is sized from its synthesized cell area at 54% utilization of the
core less the SRAMs and their halos. Its four SRAMs stand in two stacked pairs
at the far end from its pins, with their pins facing the middle, and every
signal pin is on the short south edge, which faces the spine when the bank is
placed R0 in the north row.

.. image:: images/lke_bank.png
   :alt: Routed lke_bank with its four SRAMs in two pairs and its pins on the south edge

The outlines are fixed. The locked limits of sign-off hold each level's die
area to a goal just above the outline as built, so a change that adds one site
column or one row to the bank fails the goals of both levels, because the top's
box follows the bank.

========================  ==============================  =================================================
Item                      Goal or limit                   As built
========================  ==============================  =================================================
bank outline              die area at most 3,826 um2      44.28 x 86.40 um, 3,825.79 um2
top bounding box          die area at most 50,830 um2     250.344 x 203.04 um, 50,829.85 um2
notch                     about a sixth of the box        94.824 x 86.40 um, 16.1% of the bounding box
channels between banks    at most 12 um                   6.264 (c0-c1, c1-c2), 10.152 (c2-c3), 6.246 (c3-c4)
========================  ==============================  =================================================

The outlines and areas are ``die_width_um``, ``die_height_um`` and
``die_area_um2`` of each level's sign-off (``build/signoff/lke_*/report.json``),
and the channels come from the bank places in ``build/lke_top/final.def``. The
channel between c3 and c4 is 0.018 um narrower than the others, because the
placement moved ``u_bank7`` west to put its mirrored pins on track.

The top's outline, bank places and orientations, pins, power grid and bump map
are given in "Top-level floorplan and power grid". Its pins follow the
data flow: the acquire ports on the north edge and the release ports on the
south edge, both centred in the channel between c2 and c3, and the AXI4-Lite
slave, clocks, resets and scan on the west edge around the middle of the spine
band, where the clock tree starts.

Layout flow
-----------

Each level runs synthesis, floorplan, placement, clock tree, routing, an ECO
stage and a final stage, and the bank then writes its timing views and
abstract. The routing stage repairs slew and load with 15% margin on the global
routes and routes in detail. The ECO stage reads the routed wires' extracted
parasitics, repairs slew and load with 10% margin and hold with 10 ps margin on
them, takes the wires off every net with a new, resized or moved cell, routes
those nets again and fills the rows.

The ECO stage was added because repairs judged on global routes missed on the
detailed ones. Once the pin order and the phase window were in, the routed top
missed hold by 0.3 ps at FF (``scan_in[16]`` to the scan input of
``u_axi_slave.write_address_q[9]``). With a larger hold margin at the routing
stage instead, 9 pins of the scan-enable tree, an INVx1 driving eight
inverters, went 36 ps over the 320 ps slew limit. Both had been repaired on
global routes (run record "Top closure with the designed pin order and the
clock phase window").

Power
-----

The bank routes signals and clocks on M2 to M5 and has its supply pins on M5
straps over its SRAMs. The straps are 0.504 um wide at a pitch of 2.976 um for
each pair, because at the top a bank's whole current runs along them to the
vias of the top's M6 straps, which stand every 2.7 um. The top routes signals
and clocks on M2 to M7, joins the banks' M5 straps with M6 straps, and carries a
power-only mesh on M8 and M9, fed from bumps on M9 over the L and never over the
notch. At both levels M1 carries only the cell rails and pins. The static drop
limit of 3% per rail is split between the levels, 2.2% for the top and 0.8% for
the bank, because the drops add. The early drop analysis of the placed top set
the bump map. "Top-level floorplan and power grid" gives the grid as built, the
bump map and the drop figures.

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

The 60 um cover the 30.24 um spine band and half of the bank's 44.28 um edge. The factor of two covers
repeaters in the channels, the mirrored copies (MX in the south row, MY for bank 7, whose pin order
is reversed) and the clock tree's spread until the top is routed.

The bank is left 909 - 27 - 300 = 582 ps from its pin to its input register, and from its output
register to its pin. The bank's sign-off leaves 345.8 ps of setup slack on its worst output path at
SS, a scan output whose last flop lies away from the pins (``scan_out[2]``,
``build/signoff/lke_bank/report.json``), so the margin stays with the top. ``make check-budgets``
measures the top's share of every path through every pin of every bank copy on the routed layout.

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

Spare cells
-----------

From release 2.0 both levels carry spare cells, so that a late change of the
kinds below can be made in the metal and via layers alone. The spares stand in
clusters, each with the same mix, placed next to the functional registers and
fixed there from placement on. The plan's numbers are in
``flow/common/spares.json``, which the layout flow, the spares check and the
reach estimate all read.

Mix of a cluster
~~~~~~~~~~~~~~~~

The mix follows the changes that a lock engine most often needs late: a term
added to an address, opcode or state decode, a gate on an enable, one more
register bit with its synchronous reset, a signal of the wrong polarity, a
two-input selection, a constant, and a buffer to drive a new wire. The kit has
no two-input mux, so an AO22 with one of the cluster's inverters on the select
stands in for it.

======  =========  =====  ===========================================================
Kind    Master     Count  Change it serves
======  =========  =====  ===========================================================
inv     INVx1      2      inverted polarity, the mux's select, the flop's true output
inv2    INVx2      1      the same with a longer wire or more loads
buf2    BUFx2      1      a new wire, a new load on a busy net
buf4    BUFx4      1      a long new wire
nand2   NAND2x1    1      a decode term
nand3   NAND3x1    1      a three-input decode term (opcode, address bits)
nor2    NOR2x1     1      a decode term
nor3    NOR3x1     1      a three-input decode term
and2    AND2x2     1      a gate on an enable or a valid, a flop's synchronous reset
or2     OR2x2      1      a set or clear term
aoi21   AOI21x1    1      a decode term with a qualifier, in one stage
oai21   OAI21x1    1      the same in the other polarity
mux2    AO22x1     1      a two-input selection, with an inverter on the select
xor2    XOR2x1     1      a controlled inversion, a parity term
flop    SDFHx1     1      a register bit, the design's own scan flop
one     TIEHIx1    1      a constant 1, so that no inverter is spent on one
tie     TIELOx1    2      ties every input of the cluster low
======  =========  =====  ===========================================================

A cluster holds 17 spares and 2 tie cells, 19 cells in 2.03 um2. Every master
is RVT, the design's main threshold voltage (95% of the bank's cells and 85% of
the spine's in release 1.1), so that a change through a spare times like the
logic around it. The drive strengths are the smallest that the flow allows
(the fractional ones are barred at every stage), with a stronger inverter and
buffer for a long wire. AND2x2 and OR2x2 are the kit's smallest AND2 and OR2.

Number
~~~~~~

The plan asks for about 2% of each level's cells. Release 1.1's final netlists
hold 7,793 cells in the bank and 14,725 in the spine.

=====  ========  ======  =========  ===================  =========
Level  Clusters  Spares  Tie cells  Spares in the level  Area
=====  ========  ======  =========  ===================  =========
bank   9         153     18         2.0% of 7,793        18.3 um2
spine  18        306     36         2.1% of 14,725       36.5 um2
=====  ========  ======  =========  ===================  =========

A change in the bank is made in the bank's layout, so it takes the same spares
in all eight copies, and a bank change can draw on the bank's 153 spares. The
engine holds 459 distinct spares, 1,530 placed ones.

The bank's starting utilization of 54% is that of its floorplan: the
synthesized cells' area over the core less the SRAMs and their halos, from
which the flow sizes the core. The spares are added after global placement, so
they do not count in it, and the bank's outline stays that of release 1.1. On
the rows, which leave out the SRAMs and their halos, the placed cells take
56.4% without the spares, and the spares add 0.9 points.

Where they stand
~~~~~~~~~~~~~~~~

The clusters follow the placed registers, grouped by the data flow, so that a
change finds its spares next to the registers that it touches. The placement
stage takes each level's functional registers after global placement and sorts
them into the groups of the plan:

- in the spine: the AXI4-Lite slave (``axi_clk``), the core registers, the
  scoreboard with its arbiters, the crossbar, the response gather, the port
  buffers and the trunk registers;
- in the bank: the wait list, and the read-compare-write pipeline (every other
  register).

One cluster centre is seeded at each group's median, more at the registers
left farthest from any centre, and each centre is then moved to the median of
the registers nearest to it, as long as that does not leave a register farther
from its centre. A centre may only stand on a free run of sites long enough
for the cluster's row of cells: not on a tap or a macro, not within a level's
pin margin of a signal pin (3 um in the bank, 4 um at the top), and not in a
channel, which is a gap of at most 12 um between two macros, or between a macro
and the notch's obstruction. Channels carry the top's wires to the banks and
the pins, and the notch has no rows. At the top this leaves the clusters in the
spine band and at the mouths of the channels. Each cluster is laid in one row,
centred on its centre, so every spare lies within 3.1 um of it. A tie cell
stands first in the row and the second before the NOR3. Each group that has
registers is served by at least one cluster.

Distance to the nearest spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cluster holds every kind, so the distance from a register to the nearest
spare of a kind is the distance to the nearest cluster, within the half row of
3.1 um. Distances are taken between the cells' centres as a router's wire runs,
the sum of the x and y distances. ``make check-spares`` measures them for every
functional register on the layout and fails above the bound.

In the bank, the rows cover about 2,090 um2, so each of the 9 clusters serves
about 230 um2, a square of 15.2 um whose corners lie 15.2 um from its centre.
With the half row on top, a register of an evenly spread placement lies within
18.3 um of a spare. The plan's bound is 20 um.

At the top, the spine band is 250.3 by 30.24 um, so each of the 18 clusters
serves about 420 um2 of it, a cell of 27.8 by 15.1 um in two rows of clusters,
whose corners lie 21.5 um from their centres. The port buffers' and the
response gather's registers also stand in the channels between the banks and
next to the notch, near the pins they serve, where no spare may go. They lie up
to about 30 um from a cluster at the channel's mouth, which with the half row
gives 33 um. The plan's bound is 40 um.

Timing at that distance
~~~~~~~~~~~~~~~~~~~~~~~

``make spare-reach`` times every input of every spare kind on a path from a
register, through a wire to the spare and a wire from it to a register, at SS
for setup and slew and at FF for hold, with the flow's signal wire values and
the constraints' uncertainties and derates. Each wire is 1.5 times the bound,
so that a detour, or a driver and a load on either side of the spare, are
covered. The table gives the delay that the spare and its two wires add at SS
and the slew at its output.

======  ================  ================  ==============
Kind    Added, bank (ps)  Added, top (ps)   Slew, top (ps)
======  ================  ================  ==============
inv     80.7              152.9             190.3
inv2    59.4              112.4             123.4
buf2    74.1              119.2             93.2
buf4    79.5              121.6             58.9
nand2   88.0              160.6             194.5
nand3   95.4              168.3             200.1
nor2    79.4              148.0             192.0
nor3    79.4              162.0             196.6
and2    75.9              119.6             94.7
or2     78.3              125.2             93.1
aoi21   83.2              151.3             192.7
oai21   83.3              152.2             193.9
mux2    100.4             163.4             174.6
xor2    93.0              152.9             189.5
======  ================  ================  ==============

On a new path from register to register, the least setup slack is +606 ps in
the bank (30 um wires) and +498 ps at the top (60 um wires), both through the
NAND3, and +448 ps at the top when the path crosses from ``axi_clk`` to
``clk`` with the phase window's 77 ps. The largest slew is 202 ps at the top
against the kit's limit of 320 ps. The least hold slack at FF is +45 ps in the
bank and +65 ps at the top within a clock, and +17 ps in the bank and +56 ps
at the top across the phase window's 58 ps, so a spare needs no hold buffer.
A change inserted in an existing path costs that path the added delay, up to
168 ps at the top's bound. A change on a path with less slack than that may not
close in metal alone, and each endpoint's slack is in the level's sign-off
timing reports.

Ties, outputs and the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare is tied low by one of its cluster's two TIELOx1 cells:
the first drives the inverters, buffers, NAND2, NAND3 and NOR2 (12 pins), the
second the rest (23 pins). A tie net only reaches its cluster. Outputs are left
open, with no net, so a change only has to connect them. To free an input, a
change removes the tie net's wires and routes it again to the inputs that stay
tied, which takes the metal layers alone, whatever tree the router drew.

The spare flop's clock, data, scan-in and scan-enable pins are tied low too. Its
clock pin is on a tie net and never on a clock net, so it is no sink of a clock
tree, and it is on no scan chain. A change that uses it connects its clock pin
to the nearest leaf net of its register's clock, ``clk`` or ``axi_clk`` (the two
AXI4-Lite clusters stand among the ``axi_clk`` registers), and times the new
sink with the rest of its change. Like every register of the design it has no
asynchronous reset: a bit that the interface resets takes its reset as a
synchronous term on its data input, through the cluster's AND2 from the reset
net of its clock domain, as the design's own registers do. A change that uses
the flop also stitches it into the scan chain beside it: the scan input of the
nearest chained register moves to the spare's output, and the spare takes that
register's scan input and scan enable. The chain grows by one flop, and scan
reaches the new register like any other.

With every input low, the spares leak as ``make spare-reach`` gives from the
kit's state-dependent leakage (the flop at its larger held state):

============  ===========  ===========  ==================================
Scope         TT (nW)      SS (nW)      Share of the level's leakage at TT
============  ===========  ===========  ==================================
cluster       2.06         25.3
bank          18.5         228          under 0.01% (SRAMs included)
spine         37.0         456          0.4%
============  ===========  ===========  ==================================

Keeping them
~~~~~~~~~~~~

The spares are added by the placement stage of each level after global
placement and the scan stitch, before repair and legalization, and placed with
a fixed status, so that detailed placement, the clock tree, repair, routing and
the ECO stage place around them. The gates, tie cells and tie nets get
dont_touch, which every later stage sets again as it opens the database, so no
repair resizes, buffers or removes them. The flops get no dont_touch, because
the tree builder stops on a flop that has one. No stage of the flow removes
unloaded cells, and ``make check-spares`` finds every spare, flops included, in
the final netlist and DEF with its master, at its place and fixed. The flow's
check of the constraints takes the spare flops' clock pins as the only
unclocked register pins allowed. Sign-off's own check of the constraints passes
with them.

The placement stage writes ``build/LEVEL/spares.csv`` with each spare's name,
master, kind, cluster, place and the group it serves, and ``make check-spares``
holds the final layout to it. A late change finds its spares by name:
``spare_CC_KIND_N`` for the N-th spare of a kind in cluster CC, ``spare_CC_tie_N``
for the tie cells and ``spare_CC_zero_N`` for their nets. It takes the free
spare of the kind nearest to its logic and lists the spares that it used, so
that the spares check of that release holds the rest as before.

Not in the plan
~~~~~~~~~~~~~~~

A change that needs a new signal between the spine and a bank needs a new pin,
and the pins of both levels stay as released, so such changes are out of this
plan. The ID register's value is a constant that synthesis folds into the read
logic, so a new revision number needs the ID's address decoded again from the
12 address bits and a gate on each data bit that changes. Release 2.1 did this
with 9 spares from 4 clusters of the spine (see `Release 2.1`_), with wires of
up to 44 um, because the spine has one NAND3 in each cluster. A register whose
value is a constant would take one spare per bit. The plan reserves
no routing tracks over the clusters and checks no pin access on them: a change
finds its tracks on the routed layout.

Release 1.1: counter clear
--------------------------

Release 1.1 added a counter clear to STATUS bit 3. Its behaviour is given in the
interface document, section "Counter clear". From release 2.0 on, the counter
clear is part of the RTL and both levels are laid out from it; this section
describes how release 1.1 made it, which ``make release-1.1`` rebuilds from that
release's commit. The change was made as an ECO on
release 1.0's routed top, after that top's repair stage: the banks, the top's
pins, outline and placement stayed as released, and no cell of release 1.0 was
moved, resized or removed. The RTL, reference model, testbench and interface
changes were a patch to release 1.0 (``eco/release_1_1.patch`` in that commit),
and synthesis of the patched RTL gave the reference netlist that the ECO's
netlist had to equal.

Registers
~~~~~~~~~

Each new register repeats the logic of a release 1.0 register, with one of its
inputs replaced, except the pulse register. The ECO copies the model register's
input logic with that substitution, each copied gate beside its original, and
places the register beside its model on the same clock net, scan-enable net and
scan chain.

=================================================  ========  ===================================================  =====================================
Register                                           Clock     Next state                                           Model
=================================================  ========  ===================================================  =====================================
``u_axi_slave.write_counter_clear_q``              axi_clk   ``wdata[3]`` at the W handshake, else held           ``write_clear_q`` (``wdata[1]``)
``u_axi_slave.counter_clear``                      axi_clk   write to STATUS with ``wstrb[0]``, bit 3, core out   ``status_clear``
                                                             of reset, AXI4-Lite reset high
``u_core_registers.counter_clear_seen``            clk       ``counter_clear``, 0 in core reset                   ``status_clear_seen``
``u_core_registers.counter_clear_pulse``           clk       ``counter_clear`` and not ``counter_clear_seen``,    none
                                                             0 in core reset
=================================================  ========  ===================================================  =====================================

``counter_clear`` is high for one cycle of ``axi_clk``, so for two cycles of
``clk``. ``counter_clear_seen`` turns it into one pulse of one ``clk`` cycle,
which ``counter_clear_pulse`` registers at edge B+1, so the counters clear at
B+2. Registering the pulse keeps the path from ``axi_clk`` on two register
inputs, away from the 262 counter and SB_PEAK bits.

Counter reset
~~~~~~~~~~~~~

The eight counters and SB_PEAK have a synchronous reset, which synthesis merged
into their input logic. Their 262 registers take the core reset at 275 gate
pins, from 32 nets of the core reset's buffer tree, and those pins reach no
other register. The ECO cuts each of the 275 pins from its reset net and drives
it from one new gate per net, placed at the centre of its pins. A net that is
low in reset gets an AND2 whose second input is the pulse register's output
QN, which is low during the pulse. A net that is high in reset gets an OR2
whose second input is the pulse itself, from an inverter on QN. Each gated net
is then in its reset state during a core reset or the pulse, and only then. A counter then clears exactly as
in a core reset, which is why the events of the clear's cycle are not counted.
Counting them would take a gate on each of the 262 register inputs instead of
32 on the reset nets.

Nets cut
~~~~~~~~

- The 275 reset pins of the counters and SB_PEAK, from the 32 reset nets to the
  32 gated nets.
- The scan input of the register that follows ``write_clear_q``,
  ``status_clear`` and ``status_clear_seen`` on their chains, which moves to the
  new register inserted after each (``counter_clear_pulse`` follows
  ``counter_clear_seen``). The AXI4-Lite chain grows from 79 to 81 flops, and
  one ``clk`` chain by 2 flops, within the 10% balance.
- Nothing else: every other new pin is a new load on an existing net (the
  clocks, scan enables, the STATUS decode, the core reset and ``wdata[3]``,
  which had no load in release 1.0).

Timing across the clocks
~~~~~~~~~~~~~~~~~~~~~~~~

Two new paths cross between the clocks, and each repeats a path of release
1.0:

- from ``counter_clear`` (``axi_clk``) to ``counter_clear_seen`` and
  ``counter_clear_pulse`` (``clk``), like the path from ``status_clear`` to
  ``status_clear_seen``;
- from the core reset register ``u_core_reset.reset_register_n`` (``clk``) to
  ``counter_clear`` (``axi_clk``), through the copied STATUS decode, like the
  path from the same register to ``status_clear``.

Both are timed as synchronous paths between related clocks, with the phase
window of +-50 ps as inter-clock uncertainty (77 ps for setup, 58 ps for hold).
A path from ``axi_clk`` to ``clk`` sets up at the ``clk`` edge one cycle after
its launching edge and holds at the launching edge. A path from ``clk`` to
``axi_clk`` launched at a ``clk`` edge between two ``axi_clk`` edges sets up at
the next ``axi_clk`` edge, 909 ps later. The copies of the models' input logic
keep their hold buffers. No multicycle path or exception is added. All other
new paths lie within one clock.

Size and limits of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ========  =================================================================
Item                     Planned   Contents
=======================  ========  =================================================================
registers                4         the table above, SDFHx1 like their models
copied gates             15        6 gates and 9 buffers of the models' input logic (``wdata[3]``
                                   path, STATUS decode, hold buffers)
pulse logic              3         an inverter and an AND3 for the pulse register's input, and the
                                   inverter that gives the true pulse to the OR2 gates
reset gates              32        21 AND2 and 11 OR2 (one per reset net)
repair buffers           up to 16  slew, load and hold repair of the new nets only
cells added              at most   sign-off goal ``cells_added``
                         70
nets rerouted            at most   every net with a pin of a new cell (about 110), and the nets that
                         130       the router moves beside them; sign-off goal ``nets_rerouted``
cells moved or resized   0         sign-off goal ``cells_moved``; every start cell is locked
=======================  ========  =================================================================

The ECO's sign-off configuration keeps ports, pins, pin order, outline,
placement and the clock trees frozen against the start. The clock trees take
the four new registers as new sinks, which its ``[frozen]`` table lists by name.

Release 2.1
-----------

Release 2.1 lets a packet hold a lock for up to 30,000 cycles, and raises ID to
0x4C4B4502, as the interface document gives (sections "Lock states" and
"Registers"). Both changes are made in the metal and via layers alone, on
release 2.0's routed bank and top, with release 2.0's spare cells. No cell is
added, removed, moved or resized, the fill stays, and the pins and outlines of
both levels are unchanged. The RTL, reference model, testbench and interface
changes are a patch to release 2.0 (``eco/release_2_1.patch``). Synthesis of
the patched RTL gives the netlists that the changed levels must equal. The
change stage of each level finds its logic and its spares by query, so its
script names no synthesized cell and no coordinate.

Bank: lost-way expiry
~~~~~~~~~~~~~~~~~~~~~

In release 2.0 a period is 1,024 cycles: the 10-bit prescaler
``period_prescale`` counts every cycle, and the 36 registers of
``period_count`` and ``period_high_before`` load when it reaches 1,023 and
hold otherwise. A lost entry expires 16 periods after its stamp. Release 2.1
adds an eleventh prescaler bit, so a period is 2,048 cycles and the same 16
periods last between 30,721 and 32,768 cycles from the stamp to the compare.
The way compare, the stamp, the restamping rule and the period registers (the
20-bit ``period_count`` and the 16-bit ``period_high_before``, which holds
``period_count[19:4] - 1``) are unchanged, and the age wraps at 2^20 periods,
now 2^31 cycles. The stamp is written at or before R, and an operation reaches
the compare a few pipeline cycles after it issues, so from R the way stays lost
for more than 30,000 cycles, with room to spare, and is free from 32,768, the
bounds that the interface gives. The testbench probes both sides, at R + 29,999
and R + 32,768, after a restamp too.

The synthesized bank has one net through which the prescaler reaches all 36
period registers, high when they hold: out of reset and the prescaler below
1,023. The change stage finds it as the common net of those registers' input
logic nearest to them, and checks its function at all 1,024 values of release
2.0's 10-bit prescaler, in and out of reset. Out of reset is ``reset_pin_n``,
the registered ``rst_n``: the stage takes it from that register's output tree,
after an odd number of inverters from its QN. With the new bit ``high``:

- ``high`` takes ``!reset && (high ^ (prescaler at 1,023))``, which is
  ``!reset && (QN ^ hold)`` with the flop's inverted output QN;
- the new hold is ``hold || (!high && !reset)``: an AOI21 gives its complement,
  an INVx2 on it the hold itself, and an INVx1 on the INVx2 a second complement
  for the loads that took one through an inverter;
- every load of the old hold, or of the inverters on it, whose logic reaches
  only period registers moves to the new hold or its complement. The loads
  that reach the prescaler's own bits stay, and so does the inverter that
  feeds both. The stage stops if a gate other than a buffer or an inverter
  reaches both kinds of register, or if any register outside the prescaler and
  the period registers depends on the net.

==================  =====  =======  =============  ==========================================
Spare               Kind   Cluster  Distance (um)  Function
==================  =====  =======  =============  ==========================================
spare_08_flop_0     flop   08       6.1            ``period_prescale[10]``
spare_08_xor2_0     xor2   08       4.1            toggle of the new bit
spare_08_and2_0     and2   08       2.7            synchronous reset of the new bit
spare_08_aoi21_0    aoi21  08       5.5            complement of the new hold
spare_08_inv2_0     inv2   08       3.6            new hold, 18 loads
spare_08_inv_1      inv    08       0.2            complement of the new hold, 6 loads
==================  =====  =======  =============  ==========================================

The distance is from the spare to the mean place of the pins that it joins.
The flop takes its clock from the nearest leaf net of ``clk`` and becomes a
sink of the tree there; it is the only change to the clock tree. It is stitched
ahead of the nearest chained register, so one of the bank's four chains grows
by one flop. Its scan enable is that register's.

Top: the ID's revision
~~~~~~~~~~~~~~~~~~~~~~

Read data bits 0 and 1 are registers whose next state, while a read is
pending, is the selected register's bit. Only those two bits of ID change
(0x01 to 0x02 in bits [7:0]). With ``load_id`` = read pending, AXI4-Lite reset
released and read address 0x000, the change gives:

- ``rdata_q[0]`` the old next state AND NOT ``load_id``;
- ``rdata_q[1]`` the old next state OR ``load_id``.

Every other case of the old next state is kept, the hold and the reset among
them. ``read_pending_q`` is high for the one cycle after the AR handshake, and
the read data registers take the selected register only then, so ``load_id`` is
low whenever they hold. The AXI4-Lite reset register
``u_axi_reset.reset_register_n`` is high once the reset is released, so its QN
is high in reset. The address decode takes the complements (QN) of the 12 address
registers: four NAND3 each find a bit set in three of them, a NOR3 ANDs the
first three, and a second NOR3 takes the fourth with the complement of the
pending register and the reset register's QN. A NAND2 of the two NOR3 gives
NOT ``load_id``, which an AND2 takes with bit 0's old next state, and an AO22
gives bit 1 as the two NOR3 outputs ANDed, ORed with the old next state on both
of its other inputs.

==================  =====  =======  =============  ==========================================
Spare               Kind   Cluster  Distance (um)  Function
==================  =====  =======  =============  ==========================================
spare_00_nand3_0    nand3  00       7.6            a bit set in address bits 0 to 2
spare_01_nand3_0    nand3  01       21.0           a bit set in bits 3 to 5
spare_13_nand3_0    nand3  13       41.3           a bit set in bits 6 to 8
spare_12_nand3_0    nand3  12       43.9           a bit set in bits 9 to 11
spare_01_nor3_0     nor3   01       6.8            bits 0 to 8 all 0
spare_00_nor3_0     nor3   00       17.8           bits 9 to 11 all 0, read pending, out of reset
spare_00_nand2_0    nand2  00       9.3            NOT ``load_id``
spare_00_and2_0     and2   00       1.0            next state of ``rdata_q[0]``
spare_00_mux2_0     mux2   00       6.5            next state of ``rdata_q[1]``
==================  =====  =======  =============  ==========================================

Each NAND3 is the nearest free one to its three address registers, so the
third and fourth come from clusters 13 and 12, beyond the plan's bound of 40
um: the AXI4-Lite slave has two clusters, with one NAND3 each. The paths are on
``axi_clk`` with 1,818 ps, so the distance costs nothing that matters (see the
table below), and sign-off's electrical check holds the new nets' slew and load
to the kit's limits.

Nets rerouted
~~~~~~~~~~~~~

A net is rerouted when its pins change: the nets that a spare joins, the nets
whose loads move, the tie nets that lose the spares' inputs, and the new nets
on the spares' outputs.

- Bank, 14 nets: the old hold, the complement from the inverter that stays,
  ``reset_pin_n``'s net, the leaf net of ``clk``, the scan enable, the chain
  link that the flop now takes, the two tie nets of cluster 08, and 6 new nets.
- Top, 31 nets: the 12 address outputs, the QN of ``read_pending_q`` and of the
  AXI4-Lite reset register, the two old next states, the 6 tie nets of clusters
  00, 01, 12 and 13, and 9 new nets.

The bank's nets count once, in the bank's layout, for all eight copies. The
router works on a copy in which every other net is held as fixed wiring, so no
other wire moves. Where it cannot clear a spacing violation against a held
wire, the held nets that the violation names are freed and routed again, up to
five rounds, and listed in ``change.free_nets.txt``; their timing is in the
table below. The first runs freed one net in the bank and none at the top, so
the plan allows two at each level: the sign-off goal ``nets_rerouted`` is at
most 16 in the bank and 33 at the top. A change that needs more fails that goal
and is not signed off until its routing is examined.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare reach estimate (`Timing at that distance`_) puts an AOI21 and an
INVx2 at up to 143 ps on a bank path at 30 um wires, and each spine gate at up
to 168 ps at 60 um. The table gives the worst slack through each changed or
freed net before and after the change, at SS for setup and FF for hold, on the
final routed and extracted layouts, from ``make lke_bank_eco-paths
lke_top_eco-paths``. Sign-off times every path of both levels in both modes at
every corner, and the top with the changed bank's timing views; the own flat
timing times both levels together.

=====================================  ===============  ===============  =================================
Path                                   Setup (ps)       Hold (ps)        Note
=====================================  ===============  ===============  =================================
bank: prescaler to period registers    +117.6 to +33.8  +61.8 to +74.6   AOI21 and INVx2 cost 84 ps,
through the hold                                                         below the estimate's 143
bank: the same to the complement's     +60.9            +104.7           through the INVx1 as well
loads
bank: new bit to the hold's AOI21,     +418.3           +28.8            the bit's QN also feeds the
its toggle and the next chain link                                       next chain link
bank: toggle and reset of the new bit  +255.1           +59.7            within the cluster
bank: ``reset_pin_n`` net              +76.4 to +63.3   +97.8 to +101.2  two new loads
bank: chain link into the flop         +177.1 to +88.5  +14.7 to +23.7   scan-in of the flop
bank: freed net ``_03036_``            +180.1 to        +110.9 to        rerouted around the new wires
                                       +169.6           +115.4
top: address, pending and reset to     +1,261.5         +63.0            ``axi_clk``; least hold on the
``rdata_q[0]`` and ``rdata_q[1]``                                        AND2's path
top: old next state of ``rdata_q[0]``  +169.7 to        +59.8 to +73.3   takes ``clk`` counters, so a
                                       +136.7                            crossing path: see below
top: old next state of ``rdata_q[1]``  +265.7 to        +60.4 to +72.5
                                       +214.2
=====================================  ===============  ===============  =================================

The least hold of a new top path, +63.0 ps, is below the reach estimate's +65
ps because the AND2 there sits right at the register, with no wire behind it.
The old next states of the read data take the ``clk`` counters and the core
reset register, so the paths from ``clk`` into ``rdata_q[0]`` and
``rdata_q[1]`` are crossing paths that the change makes longer. The least
setup slack from ``clk`` to ``axi_clk`` falls from +169.7 to +136.7 ps, on the
core reset register into ``rdata_q[0]``, with the phase window's 77 ps already
in the constraints (``make lke_top_eco-crossings``). No exception is added.

Frozen and size of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =======  =======  ===================================================
Item                     Bank     Top      Sign-off
=======================  =======  =======  ===================================================
function                 patched  patched  ``equiv`` against the patched RTL's synthesis,
                         RTL      RTL      ``rtl`` against the patched RTL, scan enable held
                                           at 0; the spare flop pairs with
                                           ``period_prescale[10]``
layout                   routed   routed   ``drc``, ``lvs``, ``routing`` (the kit has no
                                           antenna rules); fill is the filler cells
spares used              6        9        listed by ``make check-spares`` with their function
cells added, removed,    0        0        goals ``cells_added``, ``cells_removed``,
moved or resized                           ``cells_moved``, ``cells_resized``
nets rerouted            14 + 2   31 + 2   goal ``nets_rerouted``
clock tree               one new  none     ``[frozen]`` clock_tree, the bank's spare flop
                         sink              listed as its only exception
base layers, pins, pin   kept     kept     ``[frozen]`` base_layers, pins, pin_order, outline
order, outline
=======================  =======  =======  ===================================================

Scan after the change
~~~~~~~~~~~~~~~~~~~~~

The flop is stitched into the bank chain that passes ``period_prescale[2]``, so
that chain has 457 flops and the others 454 to 456, within the 10% balance.
Each of the eight banks gains it, so the core chains that take that bank chain
grow by one: 1,071 to 1,074 flops, against 1,071 to 1,073 in release 2.0. The
flop has only QN, so each such chain inverts once more from end to end. ``make
scan-shift`` flushes every chain through the changed netlists and counts the
used flop as a functional one, and sign-off's shift mode times both new links.
The project writes no ATPG patterns.

After the change, ``make check-spares`` holds the free spares to the plan as
before and lists the used ones with their function. Distances to the nearest
spare are still measured to every spare; to a free spare of the used kinds they
grow to 23 to 29 um around cluster 08 in the bank and to 40 to 65 um around
clusters 00, 01, 12 and 13 at the top, which a further change there would
meet. The change stage lifts dont_touch from a spare and its tie nets only for
each edit, and every later stage sets it again on all spare gates, used or not.


1.2 GHz grade
-------------

Release 3.0 is a second grade of the engine for a faster pipeline: ``clk`` at
833 ps and ``axi_clk`` at 1,666 ps, divided by two from ``clk`` and
synchronous to it. It has release 2.1's function cycle for cycle, the same
pins, pin order and outlines, and the same floorplan, so that it drops into the
chip's floorplan in place of the 1.1 GHz grade. Both levels are laid out anew
from the RTL. The levels are ``lke_bank_fast`` (the partition, eight copies as
four mirrored pairs, ``u_bank0`` to ``u_bank7``) and ``lke_top_fast``. The
1.1 GHz grade stays release 2.1 and is rebuilt from its own commit.

This section plans the grade from release 2.1's routed layouts. Its figures
come from sessions on release 2.1's sign-off databases and parasitics, one
corner a session, which reproduce that sign-off's worst slacks exactly (top
+18.67 ps setup at SS and +10.88 ps hold at FF, bank +43.55 and +13.05 ps).

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The stages outside the engine do not get faster with it, so the port delays
stay as in the 1.1 GHz grade, and the engine's share of each port path shrinks
by the full 76 ps, or by 152 ps on ``axi_clk``. Uncertainty stays 27 ps for setup and 8 ps for hold, the
derate 5% on cells and wires, and the clock phase window 50 ps on every path
between the clocks.

===============================  ==========  ==============================  =========  =========
Path                             Outside     Left to the engine              0.909 ns   0.833 ns
===============================  ==========  ==============================  =========  =========
acquire inputs and outputs       400 ps      period - 400 - 27               482 ps     406 ps
release inputs and outputs       500 ps      period - 500 - 27               382 ps     306 ps
AXI4-Lite inputs and outputs     900 ps      axi_clk period - 900 - 27       891 ps     739 ps
top scan ports, functional mode  450 ps      period - 450 - 27               432 ps     356 ps
``clk`` to ``axi_clk`` and back  none        period - 27 - 50                832 ps     756 ps
``rst_n``, ``axi_rst_n``         none        one period of its own clock     909 ps     833 ps
                                                                             1,818 ps   1,666 ps
shift mode, both clocks          none        10 ns less 27 ps                9,973 ps   9,973 ps
===============================  ==========  ==============================  =========  =========

The partition's budgets are derived again for each mode. The top's share of a
functional trunk path is the trunk register's clock-to-output and the wire to
the bank's pin, which do not scale with the clock, so the functional trunk
ports keep 300 ps, now 36% of ``clk``, and the bank takes the shorter period.
On release 2.1's routed top the largest share that the top takes is 266.8 ps
on a request (``u_bank1/req_ctx[1]``) and 218.8 ps on a response
(``u_bank0/rsp_valid``), so 300 ps holds them with 33.2 ps to spare before the
layout is redone, where a third of the period (275 ps) would have left 8.2 ps.
The bank is left 833 - 27 - 300 = 506 ps from its pins to its registers and
from its registers to its pins, against 139 ps of data on its worst request
input and 195 ps on its worst response output in release 2.1 (374.5 and
394.1 ps of slack at 909 ps). The scan ports keep 300 ps in both modes. They are
timed at the 10 ns shift clock, where the chains' stitching wire and hold
buffers take up to 282.1 ps (``u_bank3/scan_in[2]``), and in functional mode
scan enable holds their inputs off, while a chain's last flop drives its output
in every mode. Shift mode keeps the functional ports' budgets, because it uses
the same wires. ``inject_parity``, ``inject_generation`` and ``inject_taken``
are ``clk`` ports like the others: the spine registers them on ``clk`` next to
the bank (``trunk_inject_parity``, ``trunk_inject_generation``,
``trunk_inject_taken``), though the PARITY_INJECT
register that arms an injection is on ``axi_clk``.

=================  =================================================  ===========  ===========
Interface          Ports                                              Input (ps)   Output (ps)
=================  =================================================  ===========  ===========
Requests           req_*, rst_n, inject_parity, inject_generation,    0 to 300
                   scan_en
Responses          rsp_*, dfr_*, inject_taken, init_done                           -10 to 300
Scan               scan_in, scan_out                                  0 to 300     -10 to 300
=================  =================================================  ===========  ===========

An output's minimum delay of -10 ps keeps 10 ps of its hold inside the bank,
which its registers' clock-to-output covers. The top's side of a short hop from
a bank output to the spine's next register, such as a scan chain's from
``scan_out`` to the trunk, can then take up to 10 ps of hold.

Paths of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst path of each class in release 2.1 at SS in
functional mode, its slack at 909 ps, its slack at 833 ps if nothing else
changes, and the slack of the class in the grade as signed off, which is 76 ps less on ``clk`` and 152 ps less on ``axi_clk``. The
derate's column is the slack that the 5% derate costs the path, timed again
without it. A class that would keep less than 20 ps at 833 ps needs work, since
a new synthesis and placement can move a 15-cell path by that much.

===================================  ========  ========  ======  ========  ==========  =========
Class                                At 909    At 833    Cells   Data      Derate      As built
                                     (ps)      (ps)              (ps)      (ps)        (ps)
===================================  ========  ========  ======  ========  ==========  =========
top: acquire inputs                  +18.7     -57.3     8       364       72.9        +23.0
top: release inputs                  +18.7     -57.3     7       254       67.7        +21.1
top: port buffer count               +53.9     -22.1     23      782       54.6        +42.7
top: scoreboard loop                 +57.9     -18.1     23      777       45.9        +33.0
top: event counters                  +61.2     -14.8     24      765       49.4        +56.1
top: deferred queue                  +61.8     -14.2     23      759       58.8        +57.4
top: bank arbiter                    +66.8     -9.2      22      754       58.6        +74.9
top: request crossbar                +69.2     -6.8      19      759       58.7        +66.9
top: release outputs                 +119.7    +43.7     3       261       12.5        +83.5
top: response gather                 +127.6    +51.6     13      683       49.8        +113.5
top: acquire outputs                 +137.3    +61.3     7       343       16.4        +120.6
top: ``clk`` to ``axi_clk``          +143.4    +67.4     13      628       87.5        +147.9
top: ``axi_clk`` to ``clk``          +145.3    +69.3     12      531       82.8        +65.2
top: trunk to the banks' pins        +359.1    +283.1    2 to 5  142-280   29 to 41    +337.4
top: AXI4-Lite inputs                +444.4    +292.4    6       302       73.7        +357.8
top: AXI4-Lite outputs               +545.6    +393.6    5       345       16.4        +410.2
bank: period counter                 +43.5     -32.5     18      796       54.9        +206.0
bank: prescaler into the periods     +47.9     -28.1     18      788       54.5        +243.2
bank: compare-ahead into write data  +47.9     -28.1     16      760       57.2        +68.8
bank: oldest-context compare         +69.0     -7.0      15      748       56.6        +76.7
bank: wait list                      +77.5     +1.5      15      750       52.9        +86.4
bank: hash and lock compare          +89.6     +13.6     13      721       55.4        +129.8
bank: SRAM read                      +120.4    +44.4     8       711       43.4        +88.1
bank: request inputs (vs. 300 ps)    +374.5    +298.5    5       139       35.4        +321.8
bank: response outputs (vs. 300 ps)  +394.1    +318.1    3       195       8.9         +288.6
===================================  ========  ========  ======  ========  ==========  =========

Hold at FF does not change with the period, but every lever below moves it.
In release 2.1 the top's worst hold is +10.9 ps on a release input into the
port buffer, and the bank's +13.1 ps on a scan link in the wait list. The
crossings keep +56.6 ps (``clk`` to ``axi_clk``) and +76.0 ps (back) with the
window's 58 ps of hold uncertainty. The bank's budgets assume its clock pin
within the top's tree as balanced by its view, and the banks' registers within
15 ps of the spine's mean (15.3 ps in release 2.1). The SRAM's own timing, the
clock gates' enable checks and the resets' recovery and removal are timed by
sign-off at 833 ps like every other check; the SRAM's view is typical only and
carries twice the derate.

On the routed top, 27 of 5,389 register endpoints and 263 of 352 acquire and
release input endpoints have less than 76 ps of slack, and 1,127 register
endpoints less than 244 ps, which is the slack that a fix's added delay of up to
168 ps (the spare plan's reach) leaves.

The port inputs bind first. The acquire inputs run through the key hash into
the port buffer, 364 ps of cells, and the release inputs through the buffer's
input logic, 254 ps. Of their slack, 73 and 68 ps go to the derate, because
the input delay counts from the mean clock arrival at the registers, and the
launch reference and the capturing register sit about 595 and 520 ps down a
clock tree of nearly 600 ps insertion. The register paths of the spine run
19 to 24 cells, 98% of it cell delay, from the port buffers' read pointers and
entries through the scoreboard, arbiter and crossbar. The bank's worst paths
are the period counter's 20-bit carry (18 cells), the compare-ahead into the
write data, and the hash into the oldest-context compare, all cell delay.

Levers
~~~~~~

Each class has a lever in the layout, which needs no RTL change and keeps
every port cycle. The table gives what each lever did in the runs of the run
record "1.2 GHz grade closure", where the flow's final stage reports setup at
SS and hold at FF on extracted wires.

========================================  ==================================================================
Class                                     Lever, and what it gave
========================================  ==================================================================
every port path                           LVT buffers in both clock trees: the bank's insertion fell from
                                          271-283 to 212-217 ps and the spine's mean from 544 to 434 ps at
                                          SS, which takes 5% of 110 ps off each end of every port path's
                                          derate; the top's flow went from +2.6 to +11.7 ps setup
acquire and release inputs                thresholds and sizing by the repair stages on the key hash and the
                                          port buffer's input logic (the top is about 15% SLVT); the input
                                          buffers and hash stay where timing-driven placement puts them
release inputs, hold                      a buffer in front of the XOR3 input that a port bit enters late in
                                          the hash, where hold repair left the end short (RSZ-0064), so the
                                          hash's late operands keep their setup
``axi_clk`` to ``clk`` crossings          LVT delay buffers where the top pads its branches to the spine's
                                          mean: ``axi_clk`` stays 8 ps, not 20 ps, ahead of ``clk`` at FF,
                                          and the crossings need fewer hold buffers
spine register paths                      synthesis at 833 ps at its highest effort, then thresholds and
                                          sizing; none of them is among the top's worst at sign-off
bank period counter, compare-ahead,       the same; the bank closes with over 50 ps
oldest-context compare, wait list
trunk to the farthest pair                none needed: the functional trunk budgets stay 300 ps
SRAM read                                 none needed
========================================  ==================================================================

SLVT stays at most 35% of the cells at each level (``make check-slvt``). The
1.1 GHz grade used 1.9% in the bank and 8.1% at the top. ASAP7's thresholds
share footprints, so a swap of threshold costs no area, and the repair stages
choose it where a path needs it. Placement is left timing driven, as in the
1.1 GHz grade, and no register is placed by hand, because the port buffers'
registers also start the scoreboard loop's paths at the hub. The RTL changes
only where a placed or routed timing report shows that the layout cannot
close a path, keeps every port cycle, and names that report here. No RTL
change was needed.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

The grade's RTL is release 2.1's. The outlines stay 44.28 by 86.40 um (3,825.8 um2) for the bank and 250.344 by
203.04 um for the L, so the bank's floorplan keeps the 1.1 GHz grade's core of
780 sites by 312 rows and no longer sizes it from the netlist. The free core,
less the SRAMs and their halos, is 2,088.9 um2, and the netlist must start at
no more than 54% of it, 1,128.0 um2.

=====================================  ============  ==========
Netlist                                Cell area     Starting
                                       (um2)         utilization
=====================================  ============  ==========
1.1 GHz grade (release 2.0's RTL)      1,127.6       53.98%
833 ps, default synthesis effort       1,128.8       54.04%
833 ps, highest synthesis effort       1,116.5       53.45%
=====================================  ============  ==========

At the default effort the faster netlist did not fit. Synthesis at its highest
effort, which also builds at the lower ones and keeps the build that rates best
by its estimate of period times area, starts at 53.45%, and the floorplan stage
now fails above 54%. A later RTL change must fit the 11.5 um2 that are left. The layout's
thresholds, sizing and buffers come after the start and are not counted in it.

Power and drop
~~~~~~~~~~~~~~

Dynamic power rises with the clock, by 9.1%, and leakage with the SLVT share.
Each SRAM counts as 3.28 mW. The static drop limit of 3% per rail is split 0.6%
in the bank and 2.4% at the top. On release 2.1's sign-off workload the top
drew 315.8 mW with its banks and dropped 1.75% (VDD) and 1.51% (VSS), and the
bank drew 38.5 mW with 0.52 mW of leakage and dropped 0.30% and 0.36%. The two
power figures come from different runs of the workload: the top's counts the
eight banks with its own switching, and the bank's is one bank in the top's
bench. Drop grows with current, so at 9.1% more power the bank was expected
near 0.40% and the top near 1.9%, under their shares. The grid and bump map stay
as built for the 1.1 GHz grade (M8 and M9 mesh, bumps at the pitch of
"Top-level floorplan and power grid"), and ``make lke_top-ir`` checks the early
drop on the placed top before routing. Were the top to come within 0.2 points of
its share, the M8 and M9 straps inside the top's outline would be widened first;
the bumps are the package's and stay.

Sign-off of the grade measured, on the same workload:

==========  ==============  ==============  ==============  ==============  ============
Level       Power, 2.1      Power, 3.0      Leakage, 3.0    Drop VDD, 3.0   Drop VSS, 3.0
==========  ==============  ==============  ==============  ==============  ============
bank        38.5 mW         41.9 mW         0.52 mW         0.36%           0.41%
top         315.8 mW        343.8 mW        0.021 mW        1.91%           1.65%
==========  ==============  ==============  ==============  ==============  ============

Power rose 8.9% at both levels. The top's leakage counts only its own cells,
whose share of SLVT rose from 8.1% to 12.9%, and the bank's, at 5.7% SLVT,
stayed at 0.52 mW.

Spares
~~~~~~

The grade keeps the spare plan: the same mix, number of clusters, placement
rules and bounds. The delays that a spare and its wires add, their slews and
their hold margins do not depend on the period, so only the setup slack of a
new path through a spare shrinks. ``make spare-reach`` at 833 ps gives the
least setup slack of such a path as +529.9 ps in the bank, +422.0 ps at the
top and +372.0 ps from ``axi_clk`` to ``clk``, each 76 ps less than at 909 ps,
and the largest added delay as 100.4 ps in the bank and 168.3 ps at the top. A
path inside ``axi_clk`` has 1,666 ps and keeps more. A change inserted in an
existing path still costs up to 168 ps at the top's bound, so a change on an
endpoint with less slack than that may not close in metal alone, and each
endpoint's slack is in the level's sign-off timing reports. The layout now keeps
every register within reach of the clusters: the top's placement moves a
register that global placement left more than 28 um outside the spine band
back along its channel, and the centres are searched until no move brings the
far registers closer (run record "1.2 GHz grade closure").


Power recovery
--------------

Release 3.1 is the 1.2 GHz grade with its power recovered. It keeps release
3.0's function cycle for cycle, its clocks, pins, outlines and floorplan, and
both levels are laid out anew as ``lke_bank_lp`` and ``lke_top_lp``. The locked
limits hold the power on the sign-off workload, over the whole run, to 26 mW for
the bank and 220 mW for the engine. This section plans the release from release
3.0's sign-off run of 2cb5ecf. Figures that sign-off does not report come from
timing and power sessions on the bank's database of that run, which reproduce
its figures.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check works at TT on the testbench's run ``test=workload``,
3,183 ns or 3,816 cycles of 0.834 ns. The testbench's 1 ps resolution rounds
each half period of ``clk`` to 417 ps, so it runs 0.1% slower than 833 ps, within
sign-off's 1%. The SRAM figures below are estimates, because the register
file's view is typical only. The bank takes the activity of
``u_bank0`` in the top's bench, and the top counts each bank at the bank's
figure. Each SRAM adds a fixed 3.28 mW, the ``macro_mw`` setting of the locked
limits. The SRAM view charges 1.345 pJ at every rising and falling edge of
``rclk`` and ``wclk``, whether or not the port is used, so a pin that sees every
edge draws 1.345 x 2 / 0.834 ns = 3.23 mW.

===================================  ========  ========  =========
Class                                Bank      Spine     Engine
                                     (mW)      (mW)      (mW)
===================================  ========  ========  =========
SRAM clock pins, 8 in a bank         25.80               206.42
SRAM fixed figure, 4 x 3.28 mW       13.12               104.96
SRAM leakage                         0.52                4.12
SRAM other pins and outputs          0.04                0.30
clock tree and clock gates           0.71      1.76      7.46
sequential                           0.94      3.70      11.19
combinational                        0.78      3.12      9.36
total                                41.90     8.58      343.82
internal, of the total               27.26     5.24      223.35
switching, of the total              1.00      3.33      11.30
leakage, of the total                0.52      0.02      4.21
===================================  ========  ========  =========

The SRAM clock pins are 60.0% of the engine and the fixed figure 30.5%. The
spine is 2.5%, and a bank's logic draws 2.43 mW.

SRAM clock gates
~~~~~~~~~~~~~~~~

Release 3.1 builds this lever first. The SRAM wrapper ``lke_sram_128x64`` gets
one integrated clock gate for ``rclk``, enabled by ``read_enable``, and one for
``wclk``, enabled by ``write_enable``, with ``scan_en`` as the test enable.
These are the enables that the macro already samples as ``ren_in`` and
``wen_in``, so a gate passes an edge only when its port acts on it.
``lke_clock_gate`` gets a ``DRIVE`` parameter (1, 2 or 4, default 1). A gate
drives one macro clock pin of 25 fF, and the kit's SS tables give, with a 30 ps
input edge:

=======  ==========  ==========  ==========  ==========  ======
Cell     Rise delay  Rise edge   Fall delay  Fall edge   Area
         (ps)        (ps)        (ps)        (ps)        (um2)
=======  ==========  ==========  ==========  ==========  ======
ICGx1    181.5       356.7       144.5       249.3       0.262
ICGx4    72.8        95.0        65.7        68.4        0.306
=======  ==========  ==========  ==========  ==========  ======

An ICGx1 would leave the rising edge 37 ps over the slew limit of 320 ps, so the
SRAM gates are ``ICGx4_ASAP7_75t_R``. The clock tree stage takes each SRAM
gate's clock input off the clock net before the tree is built and places the
gate beside its macro pin. It then hangs the gate on one of the nearest nets of
the register tree, straight or through an LVT buffer, whichever brings the
macro pin's clock closest to the registers' mean arrival at SS, as release 3.0
did with one buffer for both pins of a macro. Later repairs leave the gates and
their buffers alone.

The read enable is ``input_valid``, the registered ``req_valid``, and the write
enable ``write_way_enable[way]``, which the initialization sweep sets for all
four ways during its 128 cycles. After the sweep a new lock takes the lowest
free way, so way 0 takes nearly every write. The activity that sign-off
annotated on the macros' enable pins gives the share of cycles in which each
gate will be open, and each pin's clock power scales with it:

=======  =======  =======  =============  =============
Way      Reads    Writes   ``rclk``, 3.1  ``wclk``, 3.1
                           (mW)           (mW)
=======  =======  =======  =============  =============
0        38.2%    40.5%    1.23           1.30
1        38.2%    4.5%     1.23           0.14
2, 3     38.2%    3.4%     1.23           0.11
=======  =======  =======  =============  =============

Ways 2 and 3 write only in the sweep. The rates depend on the function and the
testbench alone, which release 3.1 keeps. The clock pins fall from 25.80 to
6.59 mW a bank. By the kit's TT Liberty an ICGx4 with 25 fF draws about 21 uW
while it passes every edge and 0.46 uW while it is closed, 0.05 mW for a bank's
eight at these rates. The rest of the logic is taken at release 3.0's figure.

=======  ===========  ===========  ======  ===========  ======
Level    Release 3.0  SRAM clock   Gates   Release 3.1  Goal
         (mW)         pins (mW)    (mW)    (mW)         (mW)
=======  ===========  ===========  ======  ===========  ======
bank     41.90        -19.21       +0.05   22.74        26
engine   343.82       -153.68      +0.37   190.51       220
=======  ===========  ===========  ======  ===========  ======

This leaves 12.5% of the bank's goal and 13.4% of the engine's. Of the engine's
190.5 mW, 105.0 mW is the SRAMs' fixed figure, which no lever moves.

Cost of the gates
~~~~~~~~~~~~~~~~~

The eight ICGx4 add 2.45 um2 to a bank and, unlike release 3.0's SRAM clock
buffers, count in the starting utilization. If the rest synthesizes as in
release 3.0, the start becomes 1,116.5 + 2.45 = 1,118.9 um2, or 53.57% of the
free core.

============================  =====================  =====================
Check                         Release 3.0            With the gates
============================  =====================  =====================
SRAM read, setup at SS        +88.1 ps               up to 25 ps less
enables, setup at SS          +414.7 ps (read) and   about +320 ps and
                              +489.4 ps (write) at   +395 ps at the gate
                              the macro
576 SRAM inputs, hold at FF   +23.1 ps               set by the pins'
                                                     arrival at FF
============================  =====================  =====================

The view's clock-to-output is a flat 218 ps, so only the macro clock's arrival
moves the read path, and the layout keeps it. The worst read path took 9.5 ps
of pessimism removal from the tree that launch and capture share, which a gate
hung higher up the tree can lose. With the pins held within 10 ps of the mean,
the read path can lose up to about 25 ps. The gate's clock input arrives about 73 ps
ahead of the macro pin, and its enable setup at SS is about 70 ps against the
view's 50 ps, so the enables lose about 95 ps. The view holds every input for
50 ps at every corner, and in release 3.0 the macro pins were 4 to 9 ps ahead of
the registers' mean at FF. An ICGx4 slows 2.02 times from FF to SS (36.1 to
72.8 ps) and the LVT BUFx4 that drove the pins 1.82 times (35.1 to 64.0 ps), so
a gate balanced at SS comes slightly earlier at FF, which adds to hold.

In shift mode ``scan_en`` opens every gate. A stopped read port keeps its data,
as it does today while ``ren_in`` is low, and the compare stage loads that data
only under ``read_valid``. The sweep opens all four write gates and writes every
word after reset, so the gates need no reset term.

Other levers
~~~~~~~~~~~~

The levers after the SRAM gates give ceilings, not estimates. Each is held back
unless sign-off with the SRAM gates comes within 5% of a goal.

==================  ===========  ======================  ===============  ===============
Lever               Engine       Timing                  Area             Test
                    (mW)
==================  ===========  ======================  ===============  ===============
SRAM clock gates    -153.3       95 ps off the enables,  8 ICGx4 a bank   gates open in
                                 up to 9.5 ps off the                     shift mode
                                 SRAM read
register enables    up to -6.9   new enables, kept off   a gate for each  reset in every
                                 the worst paths         register group   new enable
trunk data held     up to -4.1   enable from the bank    8 gates          none new
                                 arbiter (+74.9 ps)
downsizing          up to -9.4   spends the 20 ps guard  less             none
==================  ===========  ======================  ===============  ===============

The bank already gates most of its registers (``u_read_gate``,
``u_compare_gate``, ``u_write_gate``, ``u_written_gate`` and the wait-list
entries), and the spine its port buffers and trunk payloads. The 335 of the
bank's 1,832 flip-flops that run free draw 0.52 mW and the spine's 1,667 free
ones 2.77 mW, so register enables save less than 8 x 0.52 + 2.77 = 6.9 mW. A
new gate goes only where the enable comes straight from a flip-flop or had
150 ps of setup slack at SS in release 3.0, with the domain's synchronized reset
ORed into its enable so that the registers still take their reset.

The crossbar's 360 launch bits load in every cycle, so an idle bank's request
lines fall to zeros and rise again. Holding them saves at most their 0.75 mW and
the spine's 3.33 mW of switching. Downsizing cells with more than 20 ps of setup
slack is bounded by the combinational power (8 x 0.78 + 3.12 mW). Leakage is no
lever, since the logic leaks 0.008 mW in a bank and 0.02 mW in the spine.

The top's clock tree keeps release 3.0's LVT buffers and insertion delay. The
derate takes about an eighth of the insertion delay from every port path (see
`Paths of the 1.1 GHz grade`_), and the top closes at +21.1 ps, so RVT buffers
would cost about 14 ps of port slack for the 110 ps that LVT took off the
spine's mean.

Light-load figure
~~~~~~~~~~~~~~~~~

The testbench's run ``test=latency`` sends one request at a time, 64 requests in
1,019 cycles. Its power is a figure of the project's own, recorded beside the
workload's with no goal. You measure it with sign-off's power check, taking that
run as the workload over its whole length, first at the bank and then at the
top, where each bank counts with the bank's light-load figure. Note that the
sweep is 12.6% of this short run.

What is checked
~~~~~~~~~~~~~~~

The build folders and make targets keep the module names, so ``make
lke_bank-equiv`` and the other ``lke_bank`` and ``lke_top`` targets build and
check ``lke_bank_lp`` and ``lke_top_lp`` in this release. The clock tree stage
fails where no tree net brings an SRAM pin within 10 ps of the registers' mean.

On the first placed bank every macro clock pin must arrive within 10 ps of the
registers' mean at SS, as release 3.0's did (205.3 to 212.3 ps against means of
208.8 to 210.2 ps), with a rising edge under 320 ps. A pin later than the mean
at FF has the hold of its SRAM's inputs examined before routing. ``make
lke_bank-sram-clocks`` reports the pins, the read path's setup at SS and the
SRAM inputs' hold at FF on the routed bank.

=====================  ==================================================================
Check                  Where
=====================  ==================================================================
setup, hold and slew   sign-off of ``lke_bank_lp`` and ``lke_top_lp``, every corner and
                       mode, the SRAM gates' enables included
power                  sign-off's power check at both levels, on the workload and on the
                       run ``test=latency``
macro clock pins       arrival and slew of the eight pins beside the register leaves at
                       SS and FF on the first placed bank, from the clock tree stage's
                       log and ``make lke_bank-sram-clocks``
SRAM gates             ``make check-sram-gates``, an x4 gate of its own at each SRAM
                       clock pin, with its test enable on ``scan_en``
unknown values         ``make xcheck``, control outputs of the top never unknown after
                       reset in a four-state simulation
netlist simulation     sign-off's netlist simulation of the synthesized and final
                       netlists, from random starts and from all ones
equivalence            ``make lke_bank-equiv``, ``make lke_top-equiv`` and sign-off's
                       ``equiv``, the placed netlist against the RTL with ``scan_en`` low
=====================  ==================================================================

As built
~~~~~~~~

The SRAM gates alone met both goals, so the other levers were not built and
no RTL change beyond the gates was made. The figures come from release 3.1's
sign-off runs (run record "Release 3.1 power recovery") and release 3.0's.

=================================  ===========  ===========  ===========
Figure                             Plan         Release 3.1  Release 3.0
=================================  ===========  ===========  ===========
bank, workload (mW)                22.74        22.58        41.90
bank macros, workload (mW)         20.27        20.27        39.48
engine, workload (mW)              190.51       189.29       343.82
bank, light load (mW)              --           16.39        40.57
engine, light load (mW)            --           136.32       329.73
SRAM read, setup at SS (ps)        up to 25     +111.3       +88.1
                                   less
SRAM inputs, hold at FF (ps)       --           +23.4        +23.1
SRAM pins from the mean at SS      within 10    -5.1 to      -7.6 to
(ps)                                            +1.2         +1.2
bank, setup / hold (ps)            --           +36.2 /      +68.0 /
                                                +14.2        +10.3
top, setup / hold (ps)             --           +16.2 /      +21.1 /
                                                +12.6        +12.4
starting utilization of the bank   53.57%       53.61%       53.45%
=================================  ===========  ===========  ===========

The bank's setup fell by 32 ps on paths from the write stage, whose clock gate
now shares a leaf buffer with two SRAM gates and launches 17 ps later. The
top's port inputs ended within the setup repair's 10 ps margin after its bank
branches were balanced again, so the top's repair after global routing aims at
25 ps.

Large-table derivative
----------------------

Release 6.0 is release 5.1, the 1.2 GHz grade with its power and area
recovered, with a lock table twice as large, for a NIC that keeps about twice
as many flows in flight. It keeps every behaviour at the ports: the pins and
protocol, the first response 9 cycles after a request at every bank, the
stall that reaches the registered ready in the next cycle, the scoreboard of
32 entries and at least 2.8 operations per cycle, the clocks, modes and resets,
and the port delays, uncertainty and derate of release 5.1. Only the capacity
of the table changes, and with it which acquires find their set full (interface
document, section "Locks and hashing"). The levels are ``lke_bank_2k`` and
``lke_top_2k``, and the clock stays 0.833 ns.

Table geometry
~~~~~~~~~~~~~~

=======================  ======================  ==============================
Item                     Release 5.1             Release 6.0
=======================  ======================  ==============================
bank number              ``h[2:0]``              ``h[2:0]``
set ``s``                ``h[10:3]``, 256 sets   ``h[11:3]``, 512 sets
tag field                ``h[30:11]``            ``h[30:11]``
ways of a set            4                       4
locks in a bank          1,024                   2,048
SRAMs in a bank          4                       8, in two halves of 4
SRAMs in the engine      32                      64
=======================  ======================  ==============================

Every SRAM is a ``fakeregfile_128x64``, 128 words of 64 bits with a read port
and a write port. The tag field keeps ``h[30:11]``, so ``h[11]`` is stored even
though the set implies it. The entry stays 32 bits with the same fields, and
the tag compare, the parity, the lost-way stamp (the 20-bit period count in the
tag field) and the expiry are unchanged.

The table has two halves, and ``s[8]`` chooses between them. Each half is laid
out as release 5.1's whole table:

==========  ==========================================
Field       Selects
==========  ==========================================
``s[8]``    the half, lower for 0 and upper for 1
way ``w``   SRAM ``w`` of that half
``s[7:1]``  the SRAM address
``s[0]``    the half word, written with the word mask
==========  ==========================================

Reads and writes
~~~~~~~~~~~~~~~~

An operation reads only the four SRAMs of its half. The read clock gate of each
SRAM, the x4 ICG in ``lke_sram_128x64``, is enabled by the read and by
``s[8]``: ``input_valid`` AND NOT ``s[8]`` in the lower half, and
``input_valid`` AND ``s[8]`` in the upper half.

Each half checks its own four words beside its SRAMs. The lower half's way
checks (``gen_check``) read the shared read stage registers, and the upper
half's (``gen_upper_check``) read copies of them loaded at the same edge: the
tag field, the half word ``s[0]``, the lock point, the context and the two
forwarding flags. The compare stage takes the way results of the half that
the registered ``s[8]`` names (``read_hash[8]``), so that only the 60 bits of
way results, and not the 256 bits of words, cross from a channel to the
shared logic. Everything after the way checks works on four ways as in
release 5.1.

Every write enable is its way's enable ANDed with its half's. The half's enable
is the register ``write_table_half``, which loads ``{s[8], NOT s[8]}`` from the
compare stage, or ``2'b11`` while the bank sweeps. The upper half's SRAMs and
way checks take their own copies of the write stage: way enables already
ANDed with ``s[8]`` (``upper_write_way_enable``), address, word mask, data
and the written data. An entry write, a parity
repair (which writes every failing way) and a restamp of lost ways (which
writes every lost way of a set) therefore touch only the SRAMs of the set's
half. The initialization sweep writes all eight SRAMs together, in the same
128 cycles as before, so ``init_done`` and the readies after a reset keep their
timing.

Forwarding
~~~~~~~~~~

The compare stage forwards the older writes as in release 5.1, but its set
compares take nine bits. Two sets that differ only in ``s[8]`` share their
address and half word in different SRAMs, so an eight-bit compare would forward
a write of one half into a read of the other. ``read_forward_new_set`` and
``compare_ahead_same_set`` compare ``s[8:0]``, and the forward of the held write
(``read_forward_old``) also requires that the held write's half, from
``write_table_half``, is the half of the read.

ID and elaboration
~~~~~~~~~~~~~~~~~~

ID reads 0x4C4B4512 in release 6.0 and 0x4C4B4502 in release 5.1. Bits [7:4]
of the revision are 1 for the large table, and bits [3:0] stay 2, so the lock
hold limit and the lost-way timing of revision 0x02 hold (interface document,
section "AXI4-Lite registers").

Both geometries come from one RTL, and you select the large table with the
define ``LKE_LARGE_TABLE``. ``lke_bank`` has the parameter ``SET_BITS``, 8 by
default and 9 under the define.
``lke_top`` sets ``BANK_SET_BITS`` from the same define and passes it to
``u_bank0`` to ``u_bank7`` and, as ``TABLE_SET_BITS``, to the AXI4-Lite slave,
which chooses the ID by it. The define must reach every tool that reads the RTL
of a large-table level, which the level's ``DEFINES`` setting of the flow
(``lke_bank_2k_DEFINES``, ``lke_top_2k_DEFINES``) provides. At the default the
RTL elaborates release 5.1's logic, so the synthesized netlists of the released
levels must stay byte-equal to theirs (``make check-same-netlists``).

Floorplan of the large table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank ``lke_bank_2k`` keeps release 5.0's rules: every signal pin on the
south edge in the same order, a height of 86.40 um, a ring of 0.54 um, halos
set per edge (1.08 um on the pin edges, 0.54 um on the south edges) and the
top's column grid of 0.432 um (Top-level floorplan and power grid, Release 5.0
as built). It stands as two halves side
by side, in four SRAM columns of two SRAMs each. The two columns around the
west channel hold the four ways of the lower half (``s[8]`` = 0), and the two
around the east channel those of the upper half. The middle two columns stand
back to back. Each channel serves its own half's SRAMs. The shared logic (the
input registers, the wait list, the decide stage's merge of the halves and of
the operation ahead, and the response registers) stands in the rows south of
the SRAMs, beside the pins.

The bank's M5 strap pairs stand 5.952 um apart, twice release 5.0's pitch, from
an offset of 2.828 um, so that no pair crosses the pin edge of an SRAM in R0.
At release 5.0's pitch the channels and the south rows overflowed under the
straps and their via stacks, and the routes detoured (run record "Injection
takes and the large table's layout"). Its static drop stays within the bank's
0.6% share.

The top ``lke_top_2k`` keeps five columns with release 5.0's bank table, the
pin channel between c2 and c3 with the hub beside it, and the notch on the south
row of c3 and c4. Each plain channel is sized to what stands in it. The farthest
bank stands about 160 um from the hub, so each bank's request trunk register
stands at the bank's request pins, where the top's share of the path is a
register and a short wire, and the hub's launch register has the next whole
cycle to reach it. The port buffers' clock gates are plain ICGs rather than the
DC variants, whose enable needs about 47 ps more setup at SS, because each
enable comes straight from a request port.

The sizes below are the plan's. The first placed trial fixes them, and the
channel widths come from the global route of the first placed bank, read
against release 5.0's overflow.

=========================  =====================================  ===================
Item                       Plan                                   Limit
=========================  =====================================  ===================
bank outline               about 58 by 86.40 um, about 5,000 um2  set after the first
                                                                  full pass
bank starting utilization  from the first placed trial            at most 54%
bank channels              from the global route of the first
                           placed bank
top bounding box           about 313 by 203.04 um                 set after the first
                                                                  full pass
notch                      about 16% of the box                   14.3% to 20%
channels between banks     sized to what stands in them           at most 12 um
=========================  =====================================  ===================

Outlines of the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placed trials (run record "Release 6.0 large-table bank: placed trials and
first routes") showed that channels of about 11.5 um, which the plan's 58 um
bank leaves, overflow thousands of gcell edges, and that the routes hold only
with channels about as wide as release 5.0's single channel. Each channel
faces four SRAM pin edges, as that channel did. The first full pass therefore
has a bank of 82.944 um, and the outline goals on ``die_area_um2`` are set
from it and from the closure that follows.

==============================  ===============================  ===============================
Outline                         Release 6.0, first full pass     Release 5.0
==============================  ===============================  ===============================
bank die                        82.944 x 86.40 um, 7,166.4 um2   41.04 x 86.40 um, 3,545.9 um2
bank core                       81.864 x 85.32 um                39.96 x 85.32 um
SRAM columns (x of west edge)   0.54, 32.38, 40.74, 74.044 um    0.54, 32.14 um
channels between pin edges      23.48 um (west), 24.944 um       23.24 um
                                (east)
halos                           1.08 um pin edge, 0.54 um        1.08 um pin edge, 0.54 um
                                south edge                       south edge
free core (core less SRAMs      4,426.7 um2                      2,130.5 um2
and halos)
starting utilization            29.2% of the free core           52.6%
final utilization (sign-off)    56.0%                            71.8%
top box                         438.048 x 203.04 um, 88,941 um2  228.528 x 203.04 um, 46,400 um2
L (box less notch)              74,235 um2                       38,935 um2
notch                           170.208 x 86.40 um, 16.5%        86.40 x 86.40 um, 16.1%
channels between banks          4.32, 4.32, 10.368 (pin          4.32, 4.32, 10.368 (pin
                                channel), 4.302 um               channel), 4.302 um
spine band                      30.24 um                         30.24 um
==============================  ===============================  ===============================

RTL freeze
~~~~~~~~~~

The large table's own RTL, the geometry under ``LKE_LARGE_TABLE``, is frozen
at commit 23d9d37; the later mends of the shared RTL apply at both geometries.
Two changes came from the
first placed and routed banks: each half checks its own words beside its
SRAMs, and each half registers its own way results, so that the decide stage
alone reaches from a channel to the shared logic. The paths that the first
full pass left open lay in the routes, and changes of the layout alone closed
them (run record "Injection takes and the large table's layout").

Limits
~~~~~~

Sign-off's power check adds a fixed 3.28 mW for each SRAM instance, so the four
more SRAMs of a bank add 13.12 mW, and the 32 more of the engine 104.96 mW,
that no design choice saves. The power beyond the SRAMs keeps the grade's goals
of 26 and 220 mW.

========================  ============  ============  ==========================================
Limit                     Bank          Engine        Derivation
========================  ============  ============  ==========================================
power, sign-off workload  39.1 mW       325 mW        26 + 13.12 = 39.12 mW and 220 + 104.96 =
                                                      324.96 mW, rounded
static drop per rail      0.6%          2.4% (top)    the grade's split of 3%
cells                     12,000        21,000        the grade's ceilings
                                        (spine)
outline                   after the     after the     set from the first full pass
                          first pass    first pass
========================  ============  ============  ==========================================

Risks
~~~~~

The plan names five risks of the larger bank and top, and where each shows
first.

========================================  ============================================================
Risk                                      Where it shows
========================================  ============================================================
SRAM read path through the half select    the SRAM read class of the first placed bank (``make
                                          lke_bank_2k-path-classes CLASS_STAGE=place``), against the
                                          +74.7 ps of release 5.0 (Release history, Release 5.0)
shared logic in the south rows, reached   the compare, decide and write-stage classes of the same run,
from the top of each channel              against release 5.0's
pin access and congestion in two          the global-route overflow of the first placed bank by
channels, each facing four SRAM pin       region, beside release 5.0's 532 gcell edges
edges
hold at FF on 1,152 SRAM inputs           sign-off's hold at FF of ``lke_bank_2k``
wider trunk and clock tree against the    sign-off's setup of ``lke_top_2k`` on the port paths, and
derate on the port paths                  ``make check-budgets``
========================================  ============================================================
