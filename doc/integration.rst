Izumora-LKE integration notes
=============================

Izumora-LKE is delivered as one hard block, ``lke_top``, for the chip's
match-action pipeline. It is an L-shaped block in ASAP7 that holds the spine and
eight copies of the hardened lock bank ``lke_bank``. The notch of the L is left
for the pipeline's action unit. What the engine does at its ports is specified
in the Izumora-LKE interface document.

This is release 3.1, the 1.2 GHz grade of the engine with its power recovered.
It runs ``clk`` at 833 ps at the slow corner (SS, 0.63 V, 100 C) and has
release 3.0's function cycle for cycle, with the same pins, pin order,
outlines, floorplan, clocks and port budgets, and ID still reads 0x4C4B4502.
Each SRAM port's clock now passes a clock gate of its own, and both levels were
laid out anew from that RTL. Release 3.0 stays the 1.2 GHz grade without the
gates, and ``make release-3.0`` rebuilds it from its own commit. Release 2.1
stays the 1.1 GHz grade (``clk`` at 909 ps) with the same pins, outline and
floorplan, and ``make release-2.1`` rebuilds it from its own commit. You choose
the grade by the files that you merge and the clocks that you supply, and keep
your floorplan with any of them.

The hand-off of release 3.1 is compared with release 3.0's hand-off in
``build/release-3.0/tree/build/handoff/``. Its ``changes.txt`` now also gives
each level's power figures from both releases' sign-off reports and lists the
port arcs that moved by more than 1 ps.

Release 3.0 was the first 1.2 GHz grade, laid out anew from release 2.1's RTL.
Release 2.1 was a metal-only revision of release 2.0, in which the lost-way
expiry allows a lock to be held for up to 30,000 cycles and ID reads
0x4C4B4502. Release 2.0 was a new base layout of both levels with release 1.1's
counter clear in the RTL and spare cells for metal-only changes. Pins, outline
and bank places stayed those of release 1.x up to release 3.1, and release 4.0
is the first to change them. The sections from
Hand-off files to The SRAM's typical view describe what releases 3.0 and 3.1
share, and a figure in them is release 3.0's unless release 3.1 is named. The
section Release 3.1 says what changed since release 3.0 and gives its figures,
Release 4.0 what changes in the six-column layout of release 3.1's engine,
Release 5.0 what changes in its area-recovered layout, Release 5.1 what
changes when its plain channels are filled,
1.2 GHz grade what changed since release 2.1, Release 2.1 what changed since
release 2.0, Release 2.0 what changed since release 1.1, and Release 1.1 what
changed before. Each figure names the run or output that gave it, with paths in
the repository's ``build/`` folder.

Hand-off files
--------------

``make handoff`` writes release 3.1's hand-off to ``build/handoff/`` and
compares it with release 3.0's, so it stops where release 3.0's hand-off is
missing. ``make release-3.0`` builds that from release 3.0's commit in
``build/release-3.0/tree/build/handoff/``, and release 3.0's sign-off reports,
whose power figures the comparison reads, in
``build/release-3.0/tree/build/signoff/``. It needs release 2.1's hand-off,
which ``make release-2.1`` builds from release 2.1's commit in
``build/release-2.1/tree/build/handoff/``, with release 2.0's beside it in
``handoff-2.0/``. ``make release-1.1`` rebuilds release 1.1's and 1.0's from
release 1.1's commit in ``build/release-1.1/``. The release sections below name
the files as they stood when each release was current, so read release 3.0's
under ``build/release-3.0/tree/build/``, release 2.1's and 2.0's under
``build/release-2.1/tree/build/`` and release 1.1's under
``build/release-1.1/tree/build/``.

``make handoff`` copies each file from the output of the target that made it,
runs the checks of the views and of the GDS, and writes
``build/handoff/MANIFEST.txt`` last, with the MD5 sum of every file and the
target that wrote it. The manifest is written only once every file is in place
and both checks have passed, so a hand-off without one is incomplete.

=======================================  ==========================================  ====================
File in ``build/handoff/``               Contents                                    Target
=======================================  ==========================================  ====================
``lke_top/lke_top.gds``                  layout of the top with the eight banks      ``lke_top-final``
``lke_top/lke_top.lef``                  abstract, notch obstructed                  ``handoff-abstract``
``lke_top/lke_top_{SS,TT,FF}.lib``       timing views of mode func                   ``handoff-views``
``lke_top/lke_top.v``                    netlist, banks as instances                 ``lke_top-final``
``lke_top/lke_top.spef``                 parasitics of the routed top                ``lke_top-final``
``lke_top/lke_top.{func,shift}.sdc``     standalone constraints of each mode         ``handoff-sdc``
``lke_top/lke_top_pins.csv``             every pin with its layer and centre         ``pin-order``
``lke_bank/lke_bank.gds``                layout of the bank                          ``lke_bank-final``
``lke_bank/lke_bank.lef``                abstract                                    ``lke_bank-views``
``lke_bank/lke_bank_{SS,TT,FF}.lib``     timing views of mode func                   ``lke_bank-views``
``lke_bank/lke_bank.v``                  netlist                                     ``lke_bank-final``
``lke_bank/lke_bank.spef``               parasitics of the routed bank               ``lke_bank-final``
``lke_bank/lke_bank.{func,shift}.sdc``   standalone constraints of each mode         ``handoff-sdc``
``lke_bank/lke_bank_pins.csv``           every pin, also in each copy in the top     ``pin-order``
``lke_top_flat.v``                       netlists of both levels in one file         ``handoff-flat``
``changes.txt``                          both levels' pins, outline, port arcs and   ``compare-releases``
                                         power against release 3.0
=======================================  ==========================================  ====================

The bank's files are there for checks inside the block and for a flat run. For
the chip you need the top's files only, since the top's GDS holds the banks and
its views time through them. ``make check-gds-blocks`` confirms that the top's
GDS holds eight instances of ``lke_bank`` at the places and orientations of the
top's DEF.

The SRAM ``fakeregfile_128x64`` has no layout in the kit. Both GDS files
contain it as an empty cell of that name, which your merge must fill with the
SRAM's layout or keep as a black box.

Outline and floorplan
---------------------

The block is an L. Its bounding box is 250.344 by 203.040 um, and the action
unit's notch takes its southeast corner from (155.520, 0) to (250.344, 86.400),
16.1% of the box (``build/lke_top/final.def``, as ``make handoff`` reads it for
the abstract). The notch holds no cell, wire or pin of the engine on any layer.

The abstract (``lke_top.lef``) is the bounding box. It obstructs every routing
layer from M1 to Pad over the whole box and every cut layer over the notch, so
the chip's router keeps out of the notch on every layer
(``scripts/complete-abstract`` in ``make handoff`` reports the notch obstructed
on 20 of 20 routing and cut layers). The abstract carries no overlap outline of
the L, so your tools must allow the action unit to stand inside the engine's
bounding box and take its wires to the action unit's pins there.

The banks stand in five columns (c0 to c4, west to east), in a north and a south
row on either side of the spine band (y from 86.400 to 116.640). Every bank has
its pins on its south edge, so the south row is mirrored to face the spine, and
bank 7, which stands alone in c4, is mirrored about the y axis.
``make pin-order`` and ``make check-gds-blocks`` report these places from the
top's DEF and GDS.

==========  ======  =====  ==================  ===========
Instance    Column  Row    Origin (um)         Orientation
==========  ======  =====  ==================  ===========
u_bank0     c0      north  0, 116.640          R0
u_bank1     c0      south  0, 0                MX
u_bank2     c1      north  50.544, 116.640     R0
u_bank3     c1      south  50.544, 0           MX
u_bank4     c2      north  101.088, 116.640    R0
u_bank5     c2      south  101.088, 0          MX
u_bank6     c3      north  155.520, 116.640    R0
u_bank7     c4      north  206.046, 116.640    MY
==========  ======  =====  ==================  ===========

The top routes signals and clocks on M2 to M7 and the bank on M2 to M5. M1
carries only the cell rails and pins, and M8 and M9 carry only the power mesh.
These are the routing layers of the flow (``flow/lke_top/rc.tcl``,
``flow/common/rc.tcl``), and sign-off measured no M1 wire at either level and no
M6 or M7 wire in the bank (``wire_length_M*_um`` in
``build/signoff/*/report.json``).

Pins
----

Every signal pin of the top stands on the north, south or west edge, and none
on an edge of the notch. The acquire ports leave from the north edge and the
release ports from the south edge, both in the channel between columns c2 and
c3, and everything else leaves from the west edge of the spine band.

========================================  =====  =====  ==================  ==================
Pins                                      Edge   Layer  Pitch (um)          Span (um)
========================================  =====  =====  ==================  ==================
``acq0_*``, then ``acq1_*``               north  M3     0.072, see below    x 146.385 to 154.521
``rel0_*``, then ``rel1_*``               south  M3     0.072, see below    x 146.385 to 154.521
``s_axi_*``, clocks, resets, ``scan_*``   west   M4     0.096               y 91.260 to 105.084
========================================  =====  =====  ==================  ==================

Each acquire and release port runs in the order ``req_valid``,
``req_data[0]`` to ``[43]``, ``req_ready``, ``rsp_valid``, ``rsp_data[0]`` to
``[9]``. The pins take every second track of their layer (M3 pitch 0.036 um, M4
pitch 0.048 um). Around bits 13 to 16 of ``acq1_req_data``, ``rel0_req_data``
and ``rel1_req_data``, three bits stand on neighbouring tracks (0.036 um) and
one gap is 0.180 um, as the pitch column of the table below shows. The CSV file
gives each bit. ``clk`` is at y = 101.532 um, the middle of the spine band,
where its tree starts. The pin shapes of the abstract are 0.018 by 0.038 um on
M3 and 0.084 by 0.024 um on M4.

``make pin-order`` writes the tables below from the final DEF of each level and
the CSV files ``build/handoff/lke_top/lke_top_pins.csv`` and
``build/handoff/lke_bank/lke_bank_pins.csv``. The bank's file gives each pin's
edge and order in the MX and MY copies and its centre in every copy in the
top's coordinates.

.. include:: pin_order.rst

Clocks
------

===========  ==================  ==================  ==============  ==========================================
Clock        Func, 1.2 GHz       Func, 1.1 GHz       Shift           Source
             (releases 3.x)      (release 2.1)
===========  ==================  ==================  ==============  ==========================================
``clk``      833 ps (1.2 GHz)    909 ps (1.1 GHz)    10 ns           the chip's clock generator
``axi_clk``  1,666 ps (600 MHz)  1,818 ps (550 MHz)  10 ns           ``clk`` divided by two outside the engine,
                                                                     rising edges aligned with those of ``clk``
===========  ==================  ==================  ==============  ==========================================

Both clocks are related, and every path between them is timed as a synchronous
path. The engine does not see the divider, so it assumes that each rising edge
of ``axi_clk`` reaches its pin within +-50 ps of the rising edge of ``clk`` that
it was divided from, at every corner. You must hold that window at the engine's
pins. The constraints of both modes model it as clock uncertainty on the paths
between the two clocks only: 77 ps for setup (27 + 50) and 58 ps for hold
(8 + 50), in both directions. Paths within one clock keep 27 and 8 ps. The
window covers the divider flop's clock-to-output across corners, the variation
between the two branches of the chip's tree and the skew left between them once
balanced. The +-50 ps window holds when each separate branch after the divider
has at most about 280 ps of insertion. Its derivation is in the Izumora-LKE
specification, section Clock phase window.

The window is counted at the pins. Inside the engine ``axi_clk`` reaches its
registers later than ``clk`` does, as the table below shows, and the engine's
own timing covers that.

The views give the insertion delay of each clock pin as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, the earliest and
latest clock arrival inside the block. The table gives release 3.0's for a
rising edge at 0 ps transition, and they grow by 5 to 12 ps at a transition of
40 ps. The top's figures reach the registers of the spine and, through the
bank's views, those inside the banks. The means are those that sign-off measured over each
level's own registers, with the constraints' ``BUFx2_ASAP7_75t_R`` driving the
clock pin, which the views leave out. The port budgets of each level count from
these means.

======  ===========================  ==============  ==============  ==============
Corner  Figure                       ``clk``, top    ``axi_clk``,    ``clk``, bank
                                     (ps)            top (ps)        (ps)
======  ===========================  ==============  ==============  ==============
SS      view, earliest to latest     345.7 to 394.8  376.7 to 395.0  190.2 to 218.5
SS      sign-off, mean               403.6           426.6           211.1
TT      view, earliest to latest     252.9 to 291.4  275.7 to 288.3  137.1 to 160.0
TT      sign-off, mean               291.8           306.5           154.1
FF      view, earliest to latest     199.4 to 231.9  216.2 to 225.7  106.3 to 126.6
FF      sign-off, mean               227.8           236.5           121.5
======  ===========================  ==============  ==============  ==============

The views are release 3.0's ``lke_top/lke_top_{SS,TT,FF}.lib`` and
``lke_bank/lke_bank_{SS,TT,FF}.lib`` in ``build/release-3.0/tree/build/handoff/``
(``make release-3.0``). The means are ``clock_arrival_*_func_*`` in release
3.0's sign-off reports, ``signoff/lke_top_fast/report.json`` and
``signoff/lke_bank_fast/report.json`` in the same tree. In release 3.1 the
clocks reach the top's registers earlier, and Release 3.1 gives its sign-off
means. In release 2.1 the clocks arrive 153 ps (``clk``) and 169 ps
(``axi_clk``) later at SS (see 1.2 GHz grade), and its own views and sign-off
reports give its figures.

Resets
------

=============  ========  ========================  =====================================
Reset          Clock     Minimum length            Clears
=============  ========  ========================  =====================================
``rst_n``      clk       8 cycles of ``clk``       the core: port buffers, scoreboard,
                                                   banks, counters and STATUS
``axi_rst_n``  axi_clk   4 cycles of ``axi_clk``   the AXI4-Lite slave and PARITY_INJECT
=============  ========  ========================  =====================================

Both resets are active low. Each is asserted asynchronously into a two-flop
synchronizer of its own clock and released through it, so its release need not
be timed to the clock. The lengths are those of the Izumora-LKE interface,
section Resets. The constraints bound each reset input by a maximum delay of one
period of its clock, with the clock's insertion left out, and check no hold on
them (see Port budgets of the top).

The core reset reaches each bank through a register beside it and is registered
again at the bank's pins, so a bank enters and leaves reset two cycles after the
spine's reset register. After ``rst_n`` rises, each bank clears its lock table
in 128 cycles, and the four request readies rise together at the 136th rising
edge of ``clk``. ``make xcheck`` reports it as "request readies high 136 cycles
after reset", after both resets and after a core reset alone. Until then no
request is accepted. ``axi_rst_n`` alone does not hold the request ports.

Scan
----

The top has 17 scan chains, each within one clock domain. Chains 0 to 15 run on
``clk``. Each starts at its ``scan_in`` pin, passes spine flops, a bank chain,
one spine flop, a second bank chain and one more spine flop, and ends at its
``scan_out`` pin, so no bank's scan pin meets a top pin or another bank. Chain
16 holds the 82 flops of the AXI4-Lite domain on ``axi_clk``. The bank's four
chains hold 523, 523, 523 and 521 flops, in both banks.

=====================================  =======  =====  ================
Chains                                 Clock    Flops  Output
=====================================  =======  =====  ================
0, 2, 4, 6, 8, 12, 14                  clk      1,208  as shifted in
1, 3, 7, 9, 11, 13                     clk      1,206  as shifted in
5, 15                                  clk      1,207  inverted
10                                     clk      1,209  inverted
16                                     axi_clk  82     as shifted in
=====================================  =======  =====  ================

The lengths are those of the three products' tops, which ``make checks``
measured on the final netlists (scan shift and chain check). The scan flop
``SDFH`` has only an inverted
output, so every stage inverts, and a chain of odd length returns its pattern
inverted.

To shift, hold ``scan_en`` high and run both clocks at 10 ns (100 MHz) with
aligned edges, and hold both resets inactive. In mode func ``scan_en`` must be
low. Each mode's constraints hold ``scan_en`` by case analysis (0 in func, 1 in
shift), so neither mode times the other's paths through the scan enable.

Power
-----

The engine has one supply, VDD, and its ground, VSS. At the top both come in on
the M9 straps of a power-only mesh (M8 and M9, 2.0 um wide at a 6.0 um pitch,
``flow/lke_top/pdn.tcl``), which reaches down through M7 and M6 to the banks'
M5 straps and the cell rails. In the abstract, VDD and VSS are pins with 41 and
43 M9 straps over the L and none over the notch.

The drop analysis assumes bumps of 16 um on a 30 um square array, VDD and VSS
alternating like a chess board and none over the notch: 47 bumps, 24 for VDD
with 6 feed points each and 23 for VSS with 9 each, where each bump's net has
M8 and M9 straps crossing under the pad. The feed points are the power sources
of the top's sign-off configuration (``[power]`` in
``signoff/lke_top_fast.toml``, the same in both grades), as ``make lke_top-ir``
writes them to ``build/lke_top/ir/sources.toml``. The bump list is in
``build/lke_top/ir/bumps.csv`` and in the Top-level floorplan and power grid
document, section Bump map. Your package must feed at least these points.

The specification shares a static drop of 3% per rail between the levels,
because the two drops add. In the 1.1 GHz grade the top takes 2.2% and the bank
0.8% (``signoff/lke_top.limits.toml``, ``signoff/lke_bank.limits.toml``), and
the 1.2 GHz grade moves the split to 2.4% and 0.6% (see 1.2 GHz grade, where its
drop is given). Release 2.1's drop check reads, at the typical corner with each
level's power from its workload run:

=====  ==========  ==========  ==========  ====================================
Level  VDD         VSS         Limit       Run
=====  ==========  ==========  ==========  ====================================
bank   0.30%       0.36%       0.8%        release 2.1's bank sign-off,
                                           ``signoff/lke_bank_eco/report.json``
top    1.75%       1.51%       2.2%        release 2.1's top sign-off,
                                           ``signoff/lke_top_eco/report.json``
=====  ==========  ==========  ==========  ====================================

The runs are in ``build/release-2.1/tree/build/``. The bank's figures take its
supply as ideal at its 14 M5 pin shapes of each net, and the top's take each
bank at the 38.47 mW of the bank's own workload run.

Drop at a coarser bump pitch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If your package needs a coarser bump array, this table gives sign-off's own
drop check on the routed top of the 1.1 GHz grade with the bumps of the same
pattern on a coarser square array, each with its own feed points and the rest of
the configuration unchanged. The 30 um row is the array of the sign-off
configuration above. A pitch can be used only where both rails stay within the
top's 2.2% of that grade, because the bank takes the other 0.8% of the 3%.

==========  =====  ==========  ==========  ==========================
Bump pitch  Bumps  VDD drop    VSS drop    Run
==========  =====  ==========  ==========  ==========================
30 um       47     1.75%       1.51%       top sign-off
40 um       26     2.18%       2.10%       ``make lke_top-ir-margin``
50 um       13     2.84%       4.39%       ``make lke_top-ir-margin``
==========  =====  ==========  ==========  ==========================

At 40 um both rails still pass, with less than 0.1 point in hand, and at 50 um
both fail. Keep the 30 um array, or a denser one, to hold the drop with margin
(run record "Release 1.0 from a clean checkout"). The 1.2 GHz grade was not run
at a coarser pitch. At 30 um its top already drops 1.91% of its 2.4%, so keep
the 30 um array for it as well.

Timing views and constraints
----------------------------

Each level has a Liberty view at three corners, all of mode func. Each corner is
written in a layout session of its own, because a session with several corners
loaded gives the fast view the slow clock-to-output. The views are written from
the routed layout with its extracted parasitics and without the constraints'
driving cells, since your drivers stand at the pins.

======  ==============================  ===================================  ================================
Corner  Process, supply, temperature    Top                                  Bank
======  ==============================  ===================================  ================================
SS      slow, 0.63 V, 100 C             ``lke_top/lke_top_SS.lib``           ``lke_bank/lke_bank_SS.lib``
TT      typical, 0.70 V, 25 C           ``lke_top/lke_top_TT.lib``           ``lke_bank/lke_bank_TT.lib``
FF      fast, 0.77 V, 0 C               ``lke_top/lke_top_FF.lib``           ``lke_bank/lke_bank_FF.lib``
======  ==============================  ===================================  ================================

The setup and hold arcs of the views hold the on-chip variation derate of the
constraints, and their clock-to-output arcs carry none. When you time with the
views, apply the cell derates of the func constraints (0.95 early, 1.05 late) to
their clock-to-output arcs. The 29 inputs ``s_axi_wdata`` other than bits 0, 1,
3 and 4 to 6, and ``s_axi_wstrb[3:1]``, reach no register, because the register
map ignores them, so the views give them no arc.

``make check-views`` (part of ``make handoff``) times the top with its views and
flat with both levels' netlists and parasitics, at each corner, and compares the
slack of every port arc by interface. In release 3.0 the largest difference is
2.3 ps (``s_axi_araddr[7]``) against a tolerance of 5 ps, which stays below
the top's smallest hold margin. The tables are in
``build/handoff-work/check-views/ports_{SS,TT,FF}.tsv``.

The other files for timing:

- The SDC files of each level and mode stand alone. Each was written by
  ``write_sdc`` from the level's final database with that mode's constraints
  and the propagated clock, and ``make handoff`` times the layout a second time
  with the written file to check that it gives the same slack. The port budgets
  are plain numbers against the clock pin of a named register at the mean clock
  arrival (``u_crossbar.launch_request[112]$_SDFF_PP0_/CLK`` for ``clk`` and
  ``u_axi_slave.rdata_q[18]$_DFFE_PP_/CLK`` for ``axi_clk`` at the top in
  release 3.0).
- The SPEF files hold the parasitics of each routed level, one set for every
  corner, since the kit has one set of extraction rules.
- ``lke_top_flat.v`` holds the netlists of both levels in one file
  (``make handoff-flat``), with the SRAM as the only cell without a netlist.
  Read the top's SPEF for the top and the bank's SPEF for each ``u_bankN``.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

The budgets are input and output delays counted from the mean clock arrival at
the engine's registers (403.6 ps after the ``clk`` pin and 426.6 ps after the
``axi_clk`` pin at SS in release 3.0, see Clocks, and 389.7 and 408.5 ps in
release 3.1), not from the clock pin. A chip tree that clocks your registers at
the same time as the engine's leaves you the whole budget. The constraints drive every input with a ``BUFx2_ASAP7_75t_R`` and load
every output with 5 fF. The budgets of ``constraints/lke_top.func.sdc`` and
``constraints/lke_top.shift.sdc`` are:

===============  =================================  ========  ===================  ===================
Interface        Ports                              Clock     Func (ps)            Shift (ps)
===============  =================================  ========  ===================  ===================
acquire          ``acq0_*``, ``acq1_*``             clk       0 to 400             0 to 400
release          ``rel0_*``, ``rel1_*``             clk       0 to 500             0 to 500
AXI4-Lite        ``s_axi_*``                        axi_clk   0 to 900             0 to 900
core scan        ``scan_in[15:0]``,                 clk       0 to 450             0 to 2,000
                 ``scan_out[15:0]``
AXI4-Lite scan   ``scan_in[16]``, ``scan_out[16]``  axi_clk   0 to 900             0 to 2,000
core reset       ``rst_n``                          clk       at most 833          at most 10,000
AXI4-Lite reset  ``axi_rst_n``                      axi_clk   at most 1,666        at most 10,000
scan enable      ``scan_en``                        none      held at 0            held at 1
===============  =================================  ========  ===================  ===================

Each range gives the minimum and maximum delay on both the input and the output
side. In mode shift the pipeline and AXI4-Lite ports keep their functional
budgets, because their outputs are still driven from registers. The 1.1 GHz
grade has the same budgets, except that its resets are bounded at 909 and
1,818 ps.

Partition budgets of the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank was signed off with input and output delays of 0 to 300 ps on every
pin, counted from the mean clock arrival at its registers, which leaves the top
300 ps on either side. ``make check-budgets`` times the routed top flat with
every copy of the bank at SS and FF in both modes and measures the top's share
of every path through every bank pin. Every timed share is within 0 to 300 ps.
The table gives release 3.0's largest and smallest share of each interface of
the bank's constraints over the eight copies, with the copy and pin where it
occurs, and Release 3.1 gives the worst share of each side in release 3.1. The
requests are ``rst_n``, ``req_*``, ``inject_parity`` and, since the injection
mends, ``inject_generation``, and the responses are
``rsp_*``, ``dfr_*``, ``inject_taken`` and ``init_done``. Mode shift gives the
same figures.

==================  =====  ====================================  ====================================
Interface, side     Share  SS (ps)                               FF (ps)
==================  =====  ====================================  ====================================
requests, input     max    238.9 (u_bank1, ``req_hash[21]``)     105.2 (u_bank7, ``inject_parity``)
requests, input     min    66.1 (u_bank4, ``req_hash[8]``)       31.8 (u_bank4, ``req_hash[8]``)
responses, output   max    191.6 (u_bank1, ``rsp_valid``)        97.6 (u_bank1, ``rsp_valid``)
responses, output   min    18.2 (u_bank4, ``rsp_release``)       10.3 (u_bank6, ``rsp_code[0]``)
scan, input         max    266.7 (u_bank5, ``scan_in[3]``)       115.2 (u_bank5, ``scan_in[3]``)
scan, input         min    76.8 (u_bank6, ``scan_in[3]``)        33.4 (u_bank6, ``scan_in[3]``)
scan, output        max    92.3 (u_bank5, ``scan_out[0]``)       48.3 (u_bank5, ``scan_out[0]``)
scan, output        min    13.9 (u_bank6, ``scan_out[3]``)       5.8 (u_bank6, ``scan_out[3]``)
==================  =====  ====================================  ====================================

``scan_en`` is constant in each mode, so it has no timed path. The figures are
in ``build/checks/budgets/budgets.txt`` and, for every pin and copy,
``build/checks/budgets/budgets.csv``.

The SRAM's typical view
-----------------------

Each bank holds four SRAMs ``fakeregfile_128x64``. The kit gives the SRAM one
Liberty view, of the typical corner, and every corner takes it. The bank's
constraints therefore derate the SRAM by twice the cells' derate, 0.90 early and
1.10 late against 0.95 and 1.05 for the cells
(``constraints/lke_bank.func.sdc``). Every figure of a path through an SRAM is an
estimate at SS and FF. That holds for the bank's sign-off slack on those paths
(its worst setup paths at TT and FF run from an SRAM's read data to the compare
stage, ``build/signoff/lke_bank_fast/report.json``) and for the bank's views,
which hold these paths inside. The bank registers every pin, so no SRAM path reaches a
pin of either level.

The top's constraints never name the SRAM, because the top times each bank by
its view. Flat timing and the budget check therefore take the SRAM's derate from
the bank's constraints. If you time ``lke_top_flat.v`` with the top's
constraints, add that derate too.

Release 3.1
-----------

Release 3.1 is the 1.2 GHz grade with its power recovered (specification,
Power recovery). Each bank holds four SRAMs ``fakeregfile_128x64``, and the
read clock ``rclk`` and write clock ``wclk`` of each now pass an
``ICGx4_ASAP7_75t_R`` of their own. The read gate is enabled by the bank's
registered request valid and the write gate by its way's write enable, which
are the enables that the macro already sampled, so the SRAMs act in the same
cycles as before. Both gates take ``scan_en`` as their test enable. Nothing
else in the RTL changed. Both levels were laid out anew as the sign-off levels
``lke_bank_lp`` and ``lke_top_lp``, with release 3.0's floorplan, pin
placement, constraints and clocks. Release 3.1's figures below come from their
sign-off runs, ``build/signoff/lke_bank_lp/report.json`` and
``build/signoff/lke_top_lp/report.json``. Release 3.0's come from its own,
``signoff/lke_bank_fast/report.json`` and ``signoff/lke_top_fast/report.json``
in ``build/release-3.0/tree/build/``, which ``make release-3.0`` writes.

``make handoff`` compares the new hand-off with release 3.0's in
``build/handoff/changes.txt``. In the clean run of release 3.1 (run record
"Release 3.1 from a clean checkout") the pins (375 and 373 of the top, 93 and
91 of the bank, in the LEF and the pin table), pin order, outline and LEF
obstructions of both levels equalled release 3.0's, as the unchanged floorplan
and pin placement make them. Every port arc moved, since both levels were laid
out again: all 688 of the top and 182 of the bank changed at each corner, and
the file lists each that moved by more than 1 ps, largest first (at SS the top's
largest is -134.3 ps, ``clk`` to ``acq0_rsp_data[7]``, and the bank's +67.4 ps,
``clk`` to ``scan_out[1]``). It also gives each level's power figures from both
releases' sign-off reports side by side. The views of the top matched flat
timing within 3.8 ps (``check-views``, tolerance 5 ps).

=================================  ===========  ===========
Figure at sign-off                 Release 3.1  Release 3.0
=================================  ===========  ===========
bank, setup at SS                  +36.2 ps     +68.0 ps
bank, hold at FF                   +14.2 ps     +10.3 ps
top, setup at SS                   +16.2 ps     +21.1 ps
top, hold at FF                    +12.6 ps     +12.4 ps
top, mean ``clk`` arrival, SS      389.7 ps     403.6 ps
top, mean ``axi_clk`` arrival, SS  408.5 ps     426.6 ps
bank, mean ``clk`` arrival, SS     209.6 ps     211.1 ps
=================================  ===========  ===========

The bank lost 31.8 ps of setup on paths from its write stage, whose clock gate
now shares a leaf buffer of the tree with two SRAM gates and launches 17.0 ps
later. The top's worst setup path is still a release input
(``rel0_req_valid``) into its port buffer. The top's registers see each clock
edge earlier than in release 3.0, and the port budgets count from these means.

Power, light load and drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload is sign-off's, the testbench's run ``test=workload`` at TT over
3,183 ns. The light load is the run ``test=latency``, which sends one request
at a time over 849.5 ns. ``make power-light`` measures it with sign-off's power
and drop checks, first at the bank and then at the top with each bank at the
bank's light-load figure, and writes its reports to
``build/signoff/light-lke_bank_lp/`` and ``build/signoff/light-lke_top_lp/``.
Release 3.0's light load was measured the same way by hand in the tree that
``make release-3.0`` builds (run record "Release 3.1 power recovery").

================================  ===========  ===========  ===========  ==============
Figure                            Bank         Bank         Engine       Engine
                                  3.1          3.0          3.1          3.0
================================  ===========  ===========  ===========  ==============
workload, total (mW)              22.58        41.90        189.29       343.82
macro (mW)                        20.27        39.48        180.62       335.23
clock (mW)                        0.595        0.712        1.81         1.76
sequential (mW)                   0.930        0.936        3.71         3.70
combinational (mW)                0.786        0.780        3.15         3.12
internal (mW)                     8.02         27.26        5.30         5.24
switching (mW)                    0.915        0.996        3.34         3.33
leakage (mW)                      0.520        0.524        0.024        0.021
light load, total (mW)            16.39        40.57        136.32       329.73      
static drop, workload             0.158%       0.407%       1.028%       1.908%
================================  ===========  ===========  ===========  ==============

The engine's figures are the top's sign-off run, which counts each bank as
macro power at its own run's figure, so its other rows are the spine's cells
alone. A total is the sum of macro, clock, sequential and combinational power.
Internal, switching and leakage power split the same total another way and
leave out the SRAMs' fixed figure (specification, Power recovery). Gating the SRAM clocks cut a bank's macro power from 39.48 to
20.27 mW, and the logic's power hardly moved. A gate opens only in the cycles
in which its port acts, so the saving follows the traffic, and at the light
load a bank still draws 16.39 mW, of which 15.39 mW is its SRAMs. The SRAM's
power is what its typical view and the fixed figure state, so every power and
drop figure here is an estimate.

Sign-off's drop check on the workload reads, against each level's share of the
3% static drop:

=====  ==========  ==========  ==========
Level  VDD         VSS         Share
=====  ==========  ==========  ==========
bank   0.097%      0.158%      0.6%
top    1.028%      0.887%      2.4%
=====  ==========  ==========  ==========

At the light load the drop is 0.098% in the bank and 0.746% at the top
(``make power-light``).

Bump map and drop margin
~~~~~~~~~~~~~~~~~~~~~~~~

The bump map of Power and its feed points stay as they are.
``make lke_top-ir-margin`` ran sign-off's drop check on release 3.1's top with
bumps of the same pattern on the coarser arrays of Drop at a coarser bump
pitch, each with its own feed points:

==========  ==========  ==========  ======  ==========================
Bump pitch  VDD drop    VSS drop    Result  Run
==========  ==========  ==========  ======  ==========================
30 um       1.03%       0.89%       pass    top sign-off
40 um       1.28%       1.24%       pass    ``make lke_top-ir-margin``
50 um       1.68%       2.59%       fail    ``make lke_top-ir-margin``
==========  ==========  ==========  ======  ==========================

At 50 um the VSS drop is over the top's 2.4%. The 40 um array passes for
release 3.1 alone, but release 3.0 was not run at a coarser pitch and its top
drops 1.91% at 30 um, so keep the 30 um array of the bump map for a chip that
may take either release.

Partition budgets
~~~~~~~~~~~~~~~~~

``make check-budgets`` passes on release 3.1's layouts in every copy and both
modes (``make checks``). The worst share of each side over the eight copies is:

==============  ====================================  ====================================
Side            SS (ps)                               FF (ps)
==============  ====================================  ====================================
input, max      276.3 (u_bank5, ``scan_in[2]``)       115.6 (u_bank5, ``scan_in[2]``)
input, min      55.9 (u_bank6, ``scan_in[2]``)        21.4 (u_bank6, ``scan_in[2]``)
output, max     173.8 (u_bank1, ``rsp_valid``)        84.8 (u_bank1, ``rsp_valid``)
output, min     0.5 (u_bank6, ``scan_out[3]``)        5.2 (u_bank2, ``scan_out[2]``)
==============  ====================================  ====================================

The budget is 0 to 300 ps on every side, so the hold side of ``scan_out[3]`` in
u_bank6 passes with 0.5 ps in hand (see Known weaknesses).

Moving from release 3.0
~~~~~~~~~~~~~~~~~~~~~~~

To move a chip from release 3.0 to release 3.1:

- Replace every file of the hand-off with release 3.1's. The GDS, netlists,
  SPEF, Liberty views and SDC files of both levels and the flat netlist are
  new. Take the LEF files and pin tables too, although they equal release
  3.0's.
- Balance your clock tree to the new insertion delay. The port budgets count
  from the mean clock arrival at the engine's registers, which is given in the
  table above, and the new views give the earliest and latest arrival.
- Time the engine again with the new views and constraints. At sign-off the
  top keeps +16.2 ps of setup at SS and +12.6 ps of hold at FF.
- Size your power grid and package for the lower power and drop above if you
  wish. The grid inside the engine is unchanged.

Nothing else changes. The floorplan, the notch, the bank places, the pins and
their order, the clock periods and phase window, the port budgets, the bump map
and the power grid are release 3.0's. Test needs no change either. Every SRAM
gate takes ``scan_en`` as its test enable, so in shift mode each gate is open
and the SRAMs are clocked on every edge as in release 3.0. The scan chains keep
their lengths (``make scan-shift-top``). Software cannot tell the two releases
apart, because both read ID 0x4C4B4502 and behave alike cycle for cycle.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Flat timing of both levels (``make flat-timing``) now counts the port budgets
from the top's own registers, as the top's sign-off does. In release 3.0 it
took the reference register from the mean over the banks' registers as well,
and read 12 ps less than sign-off on the same release input, a path that never
enters a bank. Both now agree on release 3.1's layouts:

==========================  ==============  ==============
Figure                      Flat timing     Top sign-off
==========================  ==============  ==============
setup at SS, mode func      +16.5 ps        +16.2 ps
hold at FF, mode func       +13.5 ps        +12.6 ps
==========================  ==============  ==============

The top's sign-off and its views time each bank through the bank's Liberty
view. Against flat timing, that view is optimistic at the bank's input pins by
up to 27.7 ps (``u_bank1/scan_in[2]``), because its pin capacitance leaves out
the bank's own wire, and it lies within -12.2 to +4.3 ps at the outputs. Every
path across a bank pin keeps at least 301.7 ps of slack, so no port figure of
the top rests on that error (run record "Release 3.1 power recovery"). In
release 3.0 the inputs were optimistic by up to 22.5 ps.

Release 4.0
-----------

Release 4.0 is release 3.1's engine laid out again as an L of six bank columns,
for a chip whose action unit needs a larger notch (Top-level floorplan and
power grid, section Six-column L). The RTL module is the same ``lke_top``, so
the function, testbench, clocks, modes, resets, port names, pin order, port
budgets and limits are release 3.1's, apart from the die-area goal of the
larger outline (61,100 um2), and ID still reads 0x4C4B4502. The bank
is release 3.1's bank, unchanged. Only the top was laid out again, as the
level ``lke_top_l6``. Release 3.1 stays a product with its own hand-off, and
you choose the release by the outline that your floorplan gives the engine.

``make handoff`` builds release 3.1's hand-off in ``build/handoff/`` first and
then release 4.0's in ``build/handoff-4.0/``, from ``build/lke_top_l6`` and the
same bank. It holds the files of the table in Hand-off files, under the same
names, because the cell is ``lke_top`` in both releases. Its ``changes.txt``
compares both levels with release 3.1's hand-off, and its ``check-same-bank``
holds every file of ``lke_bank/`` equal to release 3.1's, byte for byte, apart
from the columns of ``lke_bank_pins.csv`` that place the pins of each copy in
the top. The manifest is written only once both have passed.

Outline and notch
~~~~~~~~~~~~~~~~~

The bounding box is 300.888 by 203.040 um (61,092.3 um2), and the action
unit's notch takes its southeast corner from (104.976, 0) to (300.888, 86.400),
27.7% of the box against 16.1% in release 3.1. The notch is the south row of
columns c2 to c5, so it is 195.912 um wide against 94.824 um. The abstract
obstructs every routing layer over the whole box and every cut layer over the
notch, as in release 3.1 (``changes.txt``). The spine band keeps its height and
place (y from 86.400 to 116.640 um).

==========  ======  =====  ==================  ===========
Instance    Column  Row    Origin (um)         Orientation
==========  ======  =====  ==================  ===========
u_bank0     c0      north  0, 116.640          R0
u_bank1     c0      south  0, 0                MX
u_bank2     c1      north  50.544, 116.640     R0
u_bank3     c1      south  50.544, 0           MX
u_bank4     c2      north  104.976, 116.640    R0
u_bank5     c3      north  155.538, 116.640    MY
u_bank6     c4      north  206.064, 116.640    R0
u_bank7     c5      north  256.590, 116.640    MY
==========  ======  =====  ==================  ===========

Pins of release 4.0
~~~~~~~~~~~~~~~~~~~

Every pin keeps its edge, layer and place in the order along its edge. The
acquire and release pins stand in the channel between c1 and c2, at the
notch's west corner, one column west of release 3.1's. ``changes.txt`` reports
all 373 pins of the pin table in the same order and 228 of them moved: the 114
acquire pins on the north edge and the 114 release pins on the south edge, by
-50.436 to
-50.652 um in x and not in y. The west edge is unchanged.

========================================  =====  =====  =========================  =========================
Pins                                      Edge   Layer  Release 3.1 (um)           Release 4.0 (um)
========================================  =====  =====  =========================  =========================
``acq0_*``, then ``acq1_*``               north  M3     x 146.385 to 154.521       x 95.841 to 103.977
``rel0_*``, then ``rel1_*``               south  M3     x 146.385 to 154.521       x 95.841 to 103.977
``s_axi_*``, clocks, resets, ``scan_*``   west   M4     y 91.260 to 105.084        y 91.260 to 105.084
========================================  =====  =====  =========================  =========================

``build/handoff-4.0/lke_top/lke_top_pins.csv`` gives the centre of every pin.
The pitches and the few bits on neighbouring tracks are those of Pins.

Stages at the pins
~~~~~~~~~~~~~~~~~~

The port delays stay 400 ps on the acquire ports, 500 ps on the release ports
and 900 ps on the AXI4-Lite ports, counted from the engine's mean clock
arrival as in Port budgets of the top. They are the delays of the pipeline's
stages outside the engine, with their wire to the pins, and they hold only
where those stages stand as near the pins as in release 3.1. There the release
pins stood beside a notch 94.824 um wide. In release 4.0 the notch is
195.912 um wide and the release pins stand at its west corner, so a release
stage left beyond the notch would have about 100 um more wire to the pins,
which the 500 ps do not cover (Design review, D1).

You must therefore register the requests of your release stages, and take
their responses, at the notch's west corner, beside the release pins on the
south edge (x 95.841 to 103.977 um, y 0). Place the registers of the acquire
stages likewise at the north edge above the pin channel (x 95.841 to
103.977 um, y 203.040 um). With these registers beside the pins, each port keeps the wire
that its budget was set for.

The views time the engine's side. Read from their tables at 0 ps transition
on both pins and, for an output, at the constraints' load of 5 fF, the arcs at
SS are (``lke_top/lke_top_SS.lib`` of each hand-off):

=====================================  ==============  ==============
Arc at SS                              Release 3.1     Release 4.0
=====================================  ==============  ==============
largest setup, acquire inputs          +0.2 ps         -23.8 ps
largest setup, release inputs          -91.0 ps        -125.0 ps
largest hold, acquire inputs           292.2 ps        295.5 ps
largest hold, release inputs           296.0 ps        325.9 ps
largest clock to output, acquire       622.0 ps        644.2 ps
largest clock to output, release       551.8 ps        578.3 ps
largest setup, AXI4-Lite inputs        -52.7 ps        -69.0 ps
largest clock to output, AXI4-Lite     672.2 ps        683.1 ps
=====================================  ==============  ==============

A setup arc is counted from the edge at the clock pin, and the engine's clock
insertion moves it earlier. A negative figure lets the data arrive that much
after the edge at the pin. Each row is the largest over the interface's pins
and both edges. With
these budgets the sign-off of ``lke_top_l6`` reads:

=================================  ===========  ===========
Figure at sign-off                 Release 4.0  Release 3.1
=================================  ===========  ===========
top, setup at SS                   +18.5 ps     +16.2 ps
top, hold at FF                    +9.8 ps      +12.6 ps
top, output setup at SS            +91.7 ps     +96.2 ps
top, mean ``clk`` arrival, SS      417.3 ps     389.7 ps
top, mean ``axi_clk`` arrival, SS  422.8 ps     408.5 ps
=================================  ===========  ===========

The worst setup path of release 4.0 at SS runs from an acquire input
(``acq1_req_data[12]``) into its port buffer, and its worst hold path at FF
from a release input (``rel1_req_data[30]``) into its port buffer. The figures
are those of ``build/signoff/lke_top_l6/report.json`` and
``build/signoff/lke_top_lp/report.json``. The worst release and acquire input
paths of both releases stand side by side in the run record "Release 4.0
six-column derivative". The port budgets count from the means above, so the
engine's registers now see each edge about 28 ps later on ``clk`` and 14 ps
later on ``axi_clk`` than in release 3.1.

Power, drop and bumps
~~~~~~~~~~~~~~~~~~~~~

On the sign-off workload the engine draws 189.63 mW, against 189.29 mW in
release 3.1. The eight banks draw the same 180.62 mW, and the spine's cells
draw 9.01 mW against 8.67 mW (clock 1.88, sequential 3.77 and combinational
3.36 mW), with 151,518 um of wire against 141,522 um. The figures come from the
sign-off reports of ``lke_top_l6`` and ``lke_top_lp``, and ``changes.txt``
sets them side by side. At the light load (``make power-light``) it draws
136.45 mW and drops 0.655%, against 136.32 mW and 0.746% in release 3.1.

The bump map keeps the pattern of section Power: 16 um bumps on a 30 um
square array, VDD and VSS alternating like a chess board and none over the
notch. Over the
wider L it holds 49 bumps, 25 for VDD and 24 for VSS, each with 6 feed points,
so 150 VDD and 144 VSS feed points, which are the power sources of the
sign-off configuration of ``lke_top_l6``. ``make lke_top_l6-ir`` writes the
list to ``build/lke_top_l6/ir/bumps.csv`` and the feed points to
``build/lke_top_l6/ir/sources.toml``, and the Top-level floorplan and power
grid document gives the list in section Six-column L. Your package must feed
at least these points. In the abstract, VDD and VSS have 50 and 51 M9 straps
over the L, against 41 and 43 in release 3.1, and none over the notch.

Sign-off's drop check reads 0.90% on VDD and 0.85% on VSS at the top, against
its share of 2.4% (release 3.1: 1.03% and 0.89%), and the bank keeps its
0.10% and 0.16% of its 0.6%. With the bumps of the same pattern at 40 um both
rails stay within 2.4%, and at 50 um the VSS drop fails (``make
lke_top_l6-ir-margin``, with the figures in Top-level floorplan and power
grid, section Six-column L), so keep the 30 um array.

Partition budgets of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-budgets`` passes on release 4.0's layouts in every copy and both
modes (``make checks``, results in ``build/checks-l6/budgets/``), and mode
shift gives the same figures. The worst share of each side over the eight
copies is:

==============  ====================================  ====================================
Side            SS (ps)                               FF (ps)
==============  ====================================  ====================================
input, max      202.3 (u_bank1, ``req_tag[5]``)       95.2 (u_bank1, ``req_hash[7]``)
input, min      61.6 (u_bank3, ``scan_in[0]``)        32.0 (u_bank3, ``scan_in[0]``)
output, max     193.0 (u_bank2, ``init_done``)        90.7 (u_bank0, ``rsp_valid``)
output, min     9.6 (u_bank4, ``scan_out[3]``)        3.7 (u_bank4, ``scan_out[3]``)
==============  ====================================  ====================================

The scan stitch puts the spine flop nearest each bank chain's input ahead of
it (Design review, D5), and the scan inputs take at most 170.5 ps at SS
(u_bank6, ``scan_in[3]``), against 276.3 ps in release 3.1.

Moving from release 3.1
~~~~~~~~~~~~~~~~~~~~~~~

To move a chip from release 3.1 to release 4.0:

- Replace the top's files with those of ``build/handoff-4.0/lke_top/``: the
  LEF with its new outline and obstructions, the GDS, netlist, SPEF, Liberty
  views, SDC files and pin table, and the flat netlist. The bank's files are
  release 3.1's, and only the pin places of its copies in the pin table move.
- Give the engine the new outline in your floorplan, and the action unit the
  new notch.
- Move your acquire and release connections to the new pin x positions, and
  place your release stages' registers at the notch's west corner and your
  acquire stages' registers above the pin channel (Stages at the pins).
- Feed the new bump map.
- Balance your clock tree to the new insertion delay. The port budgets count
  from the mean clock arrivals of Stages at the pins.
- Time the engine again with the new views. Every arc of the top moved.

Nothing else changes: the RTL, the bench, the clock periods and their phase
window, the modes, the resets, the port names, the pin order, the port delays
and the limits other than the die area are release 3.1's. Software cannot tell the two releases apart, since
both read ID 0x4C4B4502 and behave alike cycle for cycle.

``build/handoff-4.0/changes.txt`` (``make handoff``) compares release 4.0's
hand-off with release 3.1's:

============================  ==============================================================
Item                          Release 4.0 against release 3.1
============================  ==============================================================
pins and pin order            the top's 375 LEF pins and 373 table pins, none added or
                              removed, each on its edge and in its place along it, and 228
                              of them moved by -50.436 to -50.652 um in x. The bank's 93
                              and 91 pins are unchanged.
outline and obstructions      300.888 by 203.04 um (61,092.3 um2) against 250.344 by
                              203.04 um (50,829.8 um2), with the notch obstruction from x
                              104.976 um. The bank's 44.28 by 86.4 um is unchanged.
supply pins                   50 M9 shapes of VDD against 41, and 51 of VSS against 43
port timing arcs              688 at the top at each corner, none added or removed, of
                              which 688 at SS, 686 at TT and 687 at FF moved by more than
                              1 ps. The bank's 182 are unchanged.
largest change of an arc      clock-to-output of ``scan_out[15]``, -125.0 ps at SS, of
                              ``s_axi_rdata[23]``, +85.3 ps at TT, and of
                              ``s_axi_rvalid``, +72.4 ps at FF
pin capacitance               largest change -6.37 fF, on ``axi_rst_n``
power and drop                189.63 mW against 189.29 mW, drop 0.90% against 1.03%, the
                              bank's figures unchanged
bank files                    equal to release 3.1's, with only the columns of ``u_bank4``
                              to ``u_bank7`` changed in ``lke_bank_pins.csv``
============================  ==============================================================

``check-same-bank`` found the 10 files of ``lke_bank/`` the same as release
3.1's, ``lke_bank_pins.csv`` apart from its 16 columns of the copies in the
top, and ``check-views`` found the top's views within 2.5 ps of flat timing
(``s_axi_wdata[1]`` at TT, tolerance 5 ps), both in ``make handoff``.

Release 5.0
-----------

Release 5.0 is release 3.1's engine laid out again in less area, for a chip
whose action unit fits a smaller notch (Top-level floorplan and power grid,
section Area recovery). The RTL modules and their synthesized netlists are
release 3.1's, so the function, testbench, clocks, modes, resets, port names,
pin order, port budgets and limits are release 3.1's, apart from the die-area
goals of the smaller outlines (3,546 um2 for the bank, 46,500 um2 for the top),
and ID still reads 0x4C4B4502. Both levels were laid out anew, as
``lke_bank_ar`` and ``lke_top_ar``. Releases 3.1 and 4.0 stay products with
their own hand-offs, and you choose the release by the outline and the notch
that your floorplan gives the engine.

``make handoff`` builds release 5.0's hand-off in ``build/handoff-5.0/`` after
release 3.1's and 4.0's, from ``build/lke_top_ar`` and ``build/lke_bank_ar``.
It holds the files of the table in Hand-off files, under the same names,
because the cells are ``lke_top`` and ``lke_bank`` in every release. Its
``changes.txt`` compares both levels with release 3.1's hand-off. The bank is
not the same as release 3.1's, so its files replace release 3.1's too.

Outline and notch
~~~~~~~~~~~~~~~~~

The bounding box is 228.528 by 203.040 um (46,400.3 um2), and the action
unit's notch takes its southeast corner from (142.128, 0) to (228.528,
86.400). The engine's own area, the L, is 38,935.4 um2 against 42,637.1 um2
in release 3.1. The spine band keeps its height and place (y from 86.400 to
116.640 um), and the abstract obstructs every routing layer over the whole box
and every cut layer over the notch, as before (``changes.txt``).

===========  =========================  =====================  ==============
Release      Bounding box (um)          Notch (um)             Notch's share
===========  =========================  =====================  ==============
3.1          250.344 x 203.040          94.824 x 86.400        16.1%
4.0          300.888 x 203.040          195.912 x 86.400       27.7%
5.0          228.528 x 203.040          86.400 x 86.400        16.1%
===========  =========================  =====================  ==============

The notch of release 5.0 is 8.424 um narrower than release 3.1's, so your
action unit must fit 86.400 by 86.400 um. A chip whose action unit needs
release 3.1's notch keeps release 3.1.

The bank is 41.04 by 86.40 um (3,545.9 um2) against 44.28 by 86.40 um, with
its pins on its south edge in release 3.1's order, now 0.355 um apart. Its
copies stand as in release 3.1, in five columns 45.360 um apart with the pin
channel 10.368 um wide between c2 and c3:

==========  ======  =====  ==================  ===========
Instance    Column  Row    Origin (um)         Orientation
==========  ======  =====  ==================  ===========
u_bank0     c0      north  0, 116.640          R0
u_bank1     c0      south  0, 0                MX
u_bank2     c1      north  45.360, 116.640     R0
u_bank3     c1      south  45.360, 0           MX
u_bank4     c2      north  90.720, 116.640     R0
u_bank5     c2      south  90.720, 0           MX
u_bank6     c3      north  142.128, 116.640    R0
u_bank7     c4      north  187.470, 116.640    MY
==========  ======  =====  ==================  ===========

Pins of release 5.0
~~~~~~~~~~~~~~~~~~~

Every pin keeps its edge, layer and place in the order along its edge.
``changes.txt`` reports all 373 pins of the pin table in the same order and
228 of them moved: the 114 acquire pins on the north edge and the 114 release
pins on the south edge, by -13.428 to -13.608 um in x and not in y, with the
pin channel. The west edge is unchanged. The bank's 91 pins moved by -0.54 to
-2.70 um along its narrower south edge.

========================================  =====  =====  =========================  =========================
Pins                                      Edge   Layer  Release 3.1 (um)           Release 5.0 (um)
========================================  =====  =====  =========================  =========================
``acq0_*``, then ``acq1_*``               north  M3     x 146.385 to 154.521       x 132.885 to 141.021
``rel0_*``, then ``rel1_*``               south  M3     x 146.385 to 154.521       x 132.885 to 141.021
``s_axi_*``, clocks, resets, ``scan_*``   west   M4     y 91.260 to 105.084        y 91.260 to 105.084
========================================  =====  =====  =========================  =========================

The port delays stay 400, 500 and 900 ps, counted from the engine's mean clock
arrival as in Port budgets of the top. The pins stay at the notch's west
corner, and the notch is narrower, so your stages keep the wire that release
3.1's budgets were set for.

Timing and budgets of release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every arc of both levels moved. ``changes.txt`` lists the top's 688 port arcs,
none added or removed, of which 688 at SS, 686 at TT and 683 at FF moved by
more than 1 ps, the largest the clock-to-output of ``scan_out[10]`` by
-139.5 ps at SS. Of the bank's 182 arcs, 178 at SS moved by more than 1 ps, the
largest the setup of ``req_valid`` by -42.2 ps. Time the engine again with the
new views. ``check-views`` found the top's views within 2.7 ps of flat timing
(``s_axi_awaddr[4]``, tolerance 5 ps).

=================================  ===========  ===========
Figure at sign-off                 Release 5.0  Release 3.1
=================================  ===========  ===========
top, setup at SS                   +23.1 ps     +16.2 ps
top, hold at FF                    +12.0 ps     +12.6 ps
bank, setup at SS                  +53.7 ps     +36.2 ps
bank, hold at FF                   +13.8 ps     +14.2 ps
top, mean ``clk`` arrival, SS      376.2 ps     389.7 ps
top, mean ``axi_clk`` arrival, SS  398.8 ps     408.5 ps
=================================  ===========  ===========

The figures are those of ``build/signoff/lke_top_ar/report.json`` and
``build/signoff/lke_bank_ar/report.json`` beside release 3.1's. The port
budgets count from the means above, so the engine's registers see each edge
about 13 ps earlier on ``clk`` and 10 ps earlier on ``axi_clk`` than in
release 3.1.

``make check-budgets`` passes in every copy and both modes (``make checks``,
results in ``build/checks-ar/budgets/``), and mode shift gives the same
figures. The worst share of each side over the eight copies is:

==============  ====================================  ====================================
Side            SS (ps)                               FF (ps)
==============  ====================================  ====================================
input, max      254.3 (u_bank0, ``scan_in[3]``)       107.9 (u_bank0, ``scan_in[3]``)
input, min      52.4 (u_bank6, ``scan_in[3]``)        23.9 (u_bank6, ``scan_in[3]``)
output, max     177.9 (u_bank1, ``rsp_valid``)        81.6 (u_bank1, ``rsp_valid``)
output, min     3.1 (u_bank3, ``scan_out[3]``)        3.8 (u_bank3, ``scan_out[3]``)
==============  ====================================  ====================================

The scan inputs take at most 254.3 ps at SS against 276.3 ps in release 3.1,
and the smallest output hold share is 3.1 ps against 0.5 ps.

Power, drop and bumps of release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the sign-off workload the engine draws 189.56 mW against 189.29 mW in
release 3.1: the eight banks 180.94 mW (22.62 mW each against 22.58 mW) and
the spine's cells 8.61 mW (clock 1.72, sequential 3.70 and combinational
3.19 mW) with 133,993 um of wire against 141,522 um. At the light load
(``make power-light``) it draws 136.52 mW against 136.32 mW, and a bank
16.42 mW against 16.39 mW.

The bump map keeps the pattern of section Power over the narrower L: 16 um
bumps on a 30 um square array, VDD and VSS alternating like a chess board and
none over the notch. It holds 47 bumps in 8 columns and 7 rows, 24 for VDD and
23 for VSS, each with 6 feed points, so 144 VDD and 138 VSS feed points, which
are the power sources of the sign-off configuration of ``lke_top_ar``.
``make lke_top_ar-ir`` writes the list to ``build/lke_top_ar/ir/bumps.csv``,
and the Top-level floorplan and power grid document gives it in section Area
recovery. Your package must feed at least these points. In the abstract, VDD
and VSS have 38 and 39 M9 straps over the L, against 41 and 43 in release 3.1.

Sign-off's drop check reads 0.92% on VDD (at ``u_bank3``) and 0.86% on VSS (at
``u_bank6``) at the top, against its share of 2.4% (release 3.1: 1.03% and
0.89%). The bank reads 0.13% on VDD, at an SRAM clock buffer beside the
north-west SRAM, and 0.12% on VSS, at that SRAM, against its 0.6% (release
3.1: 0.10% and 0.16%). With the bumps of the same pattern at 40 um both rails
stay within 2.4% (1.56% and 1.56%), and at 50 um the VSS drop fails (2.53%,
``make lke_top_ar-ir-margin``), so keep the 30 um array.

Moving from release 3.1
~~~~~~~~~~~~~~~~~~~~~~~

To move a chip from release 3.1 to release 5.0:

- Replace every file of the hand-off with those of ``build/handoff-5.0/``,
  the bank's as well as the top's: both levels were laid out anew.
- Give the engine the new outline in your floorplan, and check that your
  action unit fits the notch of 86.400 by 86.400 um.
- Move your acquire and release connections 13.5 um west, to the new pin x
  positions.
- Feed the new bump map.
- Balance your clock tree to the new insertion delay. The port budgets count
  from the mean clock arrivals above.
- Time the engine again with the new views. Every arc of both levels moved.

Nothing else changes: the RTL, the bench, the clock periods and their phase
window, the modes, the resets, the port names, the pin order, the port delays
and the limits other than the die areas are release 3.1's. Software cannot
tell the releases apart, since all read ID 0x4C4B4502 and behave alike cycle
for cycle.

Release 5.1
-----------

Release 5.1 is release 5.0's top with every row of its plain channels filled,
and replaces release 5.0. Release 5.0 left the rows of the channels between
c0 and c1, c1 and c2, and c3 and c4 empty between their taps, because the
placement blockages that kept the spine's cells out of them kept the fill
cells out too. A row without fill breaks the well and implant shapes from one
tap to the next and leaves the channel's base layers empty, and a production
block is handed off with every site filled. Release 5.1 was made on release
5.0's routed top as an ECO that adds 30,400 fill cells in the five channels
and deletes the five channel blockages, and nothing else: no cell moved,
removed or resized, and no net rerouted (Top-level floorplan and power grid,
section Row fill of release 5.1).

``make handoff`` builds release 5.1's hand-off in ``build/handoff-5.1/`` from
``build/lke_top_ar_eco`` and the bank of ``build/lke_bank_ar``, with release
5.0's in ``build/handoff-5.0/`` ahead of it. Its ``changes.txt`` compares it
with release 5.0's. Every file but the top's GDS is byte for byte release
5.0's: both levels' LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of
each mode, the pin tables, the bank's GDS, and the flat netlist but for the
header comment that names its build folders. Pins, outline, port arcs, power
and drop read the same. The top's GDS differs only inside the channels, on
the layers that the fill cells draw:

==========================  ===========  ===========  ========
Layer of the top's GDS      Release 5.0  Release 5.1  Added
==========================  ===========  ===========  ========
well (1/0)                  515,695      546,095      +30,400
well pin (1/251)            505,120      535,520      +30,400
fin (2/0)                   5,159,390    5,463,390    +304,000
P_SUB pin (3/251)           505,120      535,520      +30,400
GATE (7/0)                  1,728,729    1,789,529    +60,800
GCut (10/0)                 1,666,558    1,757,758    +91,200
Nselect (12/0)              515,939      546,339      +30,400
Pselect (13/0)              515,939      546,339      +30,400
LIG (16/0)                  1,579,222    1,640,022    +60,800
V0 (18/0)                   3,756,984    3,817,784    +60,800
M1 (19/0)                   2,006,810    2,067,610    +60,800
M1.PIN (19/251)             1,272,828    1,333,628    +60,800
placement blockages (31/0)  6            1            -5
BOUNDARY (100/0)            515,695      546,095      +30,400
the other 38 layers         same         same         0
==========================  ===========  ===========  ========

The counts are of shapes through the whole hierarchy, from ``changes.txt``
of the work build's hand-off. The fill cells' M1 lies on the followpin rails
that were already drawn, so the top's M1 is the same as a region. The layer
that holds the DEF's placement blockages, which no mask uses, loses the five
channel boxes.

To move a chip from release 5.0 to release 5.1, replace the top's GDS,
``lke_top/lke_top.gds``, with release 5.1's. Every other file may stay, since
each is equal to release 5.0's, but take the whole folder so that the
manifest matches. Your merge, DRC and LVS then see the channels filled; your
timing, power, floorplan and bumps do not change.

Lock mends
----------

The head's products, releases 3.1, 4.0 and 5.1, carry two mends of the RTL,
and both levels of each were laid out again from it. Their pins, pin order,
outlines, notches, bank places, clocks, modes and port budgets at the engine's
pins are those of the releases as first built. What changes for the chip:

- The function at the ports follows the interface's sections Lock states and
  Resets. After every core reset, the power-up reset too, the hold-off lasts
  until the 32,769th rising edge of ``clk`` after ``rst_n`` rises; during it a
  release that misses its lock without waiters frees no lost way, and a lost
  way then waits for its expiry. A release that misses its lock with waiters
  parked hands it over only when it comes from the owner that they wait
  behind.
- Every file of the three hand-offs changes: GDS, LEF, Liberty at SS, TT and
  FF, netlists, SPEF, the flat netlist and the bank's SDC, in which each bank
  output has a minimum delay of -10 ps (specification, Partition budgets of
  the 1.2 GHz grade). The pin tables stay the same.
- The scan chains are longer (section Scan): a scan pattern set made for the
  releases as first built does not fit.

To move a chip to the mended products, take the whole hand-off folder of your
release, run your chip's timing again with its views, and make your scan
patterns again for the new chain lengths.

Injection mends
---------------

The head's products also carry two mends of PARITY_INJECT, and both levels of
each were laid out again from them. What changes for the chip:

- A take of PARITY_INJECT clears the arm that it took and no other, so one
  write injects at most one error in a bank, and a write applies to the
  operations that issue from B-1 on in every bank, the bank whose take of an
  earlier arm is still returning too (interface, Lock states).
- The bank has one more input pin, ``inject_generation``, next to
  ``inject_parity`` on its south edge, which the top drives from a register
  beside each bank. The bank's pin table changes; the top's pins and pin order
  do not.
- Every file of the bank changes, its LEF and pin table with the new pin.
  The top keeps its pins and pin order, and its GDS, Liberty views, netlist,
  SPEF, the SDC of each mode and the flat netlist change.
- Chain 16 on ``axi_clk`` holds 82 flops, and the chains on ``clk`` are longer
  by the bank's two new registers and the spine's eight (section Scan).

To move a chip from the lock mends' products, take the whole hand-off folder
of your release, run your chip's timing again with its views, and make your
scan patterns again for the new chain lengths.

1.2 GHz grade
-------------

Release 3.0 is the 1.2 GHz grade. Its function at the ports and registers is
release 2.1's cycle for cycle, and both levels were laid out anew from that RTL
as the sign-off levels ``lke_bank_fast`` and ``lke_top_fast``, within release
2.1's pins, outlines and bank places (specification, 1.2 GHz grade). Release
3.0's figures below come from their sign-off runs,
``build/signoff/lke_bank_fast/report.json`` and
``build/signoff/lke_top_fast/report.json``. Release 2.1's come from its own,
``signoff/lke_bank_eco/report.json`` and ``signoff/lke_top_eco/report.json`` in
``build/release-2.1/tree/build/``, which ``make release-2.1`` writes.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

In mode func ``clk`` runs at 833 ps, and ``axi_clk``, divided by two from
``clk`` outside the engine, at 1,666 ps (600 MHz), both at SS, 0.63 V, 100 C.
Mode shift runs both clocks at 10 ns as before. Each rising edge of ``axi_clk``
must still reach its pin within +-50 ps of the rising edge of ``clk`` that it
was divided from. The window does not shrink with the period, so the paths
between the clocks keep 77 ps of setup and 58 ps of hold uncertainty.

The pipeline's stages outside the engine keep the delays that they had in the
1.1 GHz grade, so the port budgets are unchanged, and the 76 ps that the shorter
period removes (152 ps on ``axi_clk``) all come out of the engine's share. Each
budget counts from the mean clock arrival at the engine's registers. What is
left to the engine is the period less the outside delay and the 27 ps of setup
uncertainty:

==========  ========================  ========  ========  ========  ============  ============
Interface   Ports                     Clock     Outside,  Outside,  Engine at     Engine at
                                                max (ps)  min (ps)  1.2 GHz (ps)  1.1 GHz (ps)
==========  ========================  ========  ========  ========  ============  ============
acquire     ``acq0_*``, ``acq1_*``    clk       400       0         406           482
release     ``rel0_*``, ``rel1_*``    clk       500       0         306           382
AXI4-Lite   ``s_axi_*``               axi_clk   900       0         739           891
core scan   ``scan_in[15:0]``,        clk       450       0         356           432
            ``scan_out[15:0]``
==========  ========================  ========  ========  ========  ============  ============

The core scan ports carry this budget in mode func only. The resets stay
bounded by one period of their own clock, now 833 and 1,666 ps, and mode shift
keeps the budgets given in Port budgets of the top.

=================================  ==================  ==================
Figure at sign-off                 Release 3.0         Release 2.1
                                   (1.2 GHz)           (1.1 GHz)
=================================  ==================  ==================
bank, setup at SS                  +68.0 ps            +43.5 ps
bank, hold at FF                   +10.3 ps            +13.0 ps
top, setup at SS                   +21.1 ps            +18.7 ps
top, hold at FF                    +12.4 ps            +10.9 ps
top, mean ``clk`` arrival, SS      403.6 ps            556.4 ps
top, mean ``axi_clk`` arrival, SS  426.6 ps            596.0 ps
bank, mean ``clk`` arrival, SS     211.1 ps            290.2 ps
=================================  ==================  ==================

The top's worst setup path at SS runs from a release input
(``rel0_req_data[1]``) into its port buffer, so the engine has little room on
its port inputs (see Known weaknesses). Both clock trees are now built from LVT
buffers, and the top's registers see each edge 153 ps sooner on ``clk`` and
169 ps sooner on ``axi_clk`` at SS than in release 2.1. Because the budgets
count from that arrival, a chip tree balanced to release 2.1's insertion must be
balanced again to the figures of Clocks.

Power and drop
~~~~~~~~~~~~~~

The power is that of sign-off's workload run, the bench's 3,719 cycles at TT in
mode func, which take 3,183 ns at 833 ps against 3,473 ns at 909 ps:

=======================================  ==================  ==================
Level                                    Release 3.0         Release 2.1
                                         (1.2 GHz)           (1.1 GHz)
=======================================  ==================  ==================
bank, each of eight                      41.9 mW             38.5 mW
top's own cells, without the banks       8.6 mW              8.0 mW
engine, the top with its eight banks     343.8 mW            315.8 mW
=======================================  ==================  ==================

The workload takes almost the same energy in less time, so the power of a bank
and of the engine rises by 8.9%. Leakage hardly moves (0.52 mW in each bank in
both grades), although the repair stages now use more SLVT cells, 5.7% of the bank's and 12.9% of the
top's against 1.9% and 8.1% in release 2.1 (``make check-slvt``). The SRAM's
power is only what its Liberty view gives, so the power and drop figures are
estimates.

The 3% static drop per rail is split 2.4% for the top and 0.6% for the bank in
this grade (``signoff/lke_top_fast.limits.toml``,
``signoff/lke_bank_fast.limits.toml``). With the bump map, feed points and
power grid of Power unchanged, sign-off's drop check reads:

=====  ==========  ==========  ==========
Level  VDD         VSS         Share
=====  ==========  ==========  ==========
bank   0.36%       0.41%       0.6%
top    1.91%       1.65%       2.4%
=====  ==========  ==========  ==========

The top takes each bank at the 41.9 mW of the bank's own run. Together the two
levels drop at most 2.27% on VDD and 2.06% on VSS, and the bank keeps 0.19
points of its share and the top 0.49.

Moving between the grades
~~~~~~~~~~~~~~~~~~~~~~~~~

To move a chip from the 1.1 GHz grade to the 1.2 GHz grade:

- Replace every file of the hand-off with release 3.0's. The GDS, netlists,
  SPEF, Liberty views and SDC files of both levels and the flat netlist are
  new. Take the LEF files and pin tables too, although they are equal to
  release 2.1's.
- Run ``clk`` at 833 ps and ``axi_clk`` at 1,666 ps from the same divider, hold
  the +-50 ps window at the pins, and balance your clock tree to the engine's
  new insertion.
- Time the engine again with the new views and constraints, with your stages
  held to the outside delays above.
- Make the pipeline release every lock within 30,000 cycles, which is 25.0 us
  at 1.2 GHz against 27.3 us at 1.1 GHz (interface document, AXI4-Lite
  registers).

Nothing else changes. The floorplan, the notch, the bank places, the pins and
their order, the bump map and the power grid are those of release 2.1.
Software needs no change either, because both grades read ID 0x4C4B4502 and
behave alike cycle for cycle, so software cannot tell them apart by ID.

``build/handoff/changes.txt`` (``make handoff``) compares release 3.0's
hand-off with release 2.1's:

============================  ==============================================================
Item                          Release 3.0 against release 2.1
============================  ==============================================================
pins and pin order            unchanged at both levels: 375 LEF pins and 373 table pins at
                              the top, 93 and 91 in the bank
outline and obstructions      unchanged: 250.344 by 203.04 um with the notch obstructed on
                              all 30 layers, and the bank's 44.28 by 86.4 um
port timing arcs              688 at the top and 182 in the bank at each corner, none added
                              or removed, every one moved by more than 1 ps
largest change of an arc      top: -346.7 ps at SS (-210.5 TT, -131.1 FF) on the
                              clock-to-output of ``acq1_rsp_valid``; bank: +164.0 ps at SS
                              (+100.6 TT, +65.2 FF) on the clock-to-output of
                              ``scan_out[2]``
pin capacitance               largest change -6.4 fF at the top, on ``scan_out[4]``, and +5.1
                              to +5.2 fF in the bank, on ``scan_en``
masks                         not compared, since every layer is new
============================  ==============================================================

At SS every clock-to-output arc of the top is earlier, by 115.6 to 346.7 ps,
every setup arc asks for 53.1 to 214.9 ps more and every hold arc for 123.6 to
249.7 ps less, in the same direction as the clock insertion, which fell by 153
to 169 ps. Check hold at the registers that capture the engine's outputs as
well as setup at its inputs. ``make check-views`` found the top's views within
2.3 ps of flat timing (``s_axi_araddr[7]``, tolerance 5 ps).

Release 2.1
-----------

Release 2.1 changes two things in the metal and via layers alone, with the
spare cells of release 2.0 (specification, Release 2.1):

- A lost way stays lost for at least 30,000 cycles and is free from 32,768 after
  the RECIRC that found its parity error (interface document, Lock states). The
  pipeline must now release every lock within 30,000 cycles of its grant,
  against 15,000 before. A packet on the recirculation path may hold its lock
  that long.
- ID reads 0x4C4B4502. Its low byte is the revision, 0x02, by which software
  tells release 2.1 from release 2.0 and earlier (0x01), and so which hold limit
  applies.

No cell was added, removed, moved or resized at either level, and the filler
cells stayed. Each bank uses 6 of its spares, among them a flop that is one more
sink of the bank's clock tree and one more flop on a scan chain. The spine uses
9 spares.

============================  ==============================================================
Item                          Release 2.1 against release 2.0
============================  ==============================================================
masks                         metal and via layers only: M1 to M7 and V1 to V6 in the top's
                              GDS, M1 to M5 and V1 to V4 in the bank's; every other layer of
                              both GDS files is equal
pins and pin order            unchanged at both levels: 375 LEF pins and 373 table pins at
                              the top, 93 and 91 in the bank
outline and obstructions      unchanged at both levels
port timing arcs              688 at the top and 182 in the bank at each corner, none added
                              or removed; 88 of the top's move by more than 1 ps at SS
largest change of an arc      top: +27.8 ps at SS (+18.6 TT, +13.3 FF) on the minimum period
                              of ``axi_clk``, and about +26 ps at SS on the clock-to-output
                              of ``s_axi_rvalid``, ``bvalid``, ``arready``, ``wready`` and
                              ``awready``; bank: +3.8 ps at SS on the minimum period of
                              ``clk``
scan                          one of each bank's chains one flop longer, so the core chains
                              ``scan_in[15:0]`` that take it have 1,071 to 1,074 flops; every
                              chain still shifts end to end
============================  ==============================================================

The figures come from ``build/handoff/changes.txt`` (``make handoff``), whose
GDS comparison (``scripts/compare-gds``) compares every layer of both releases
at each level. For a metal respin, cut the masks of the layers listed. Replace
every file of the hand-off, since the GDS, netlists, SPEF and views of both
levels changed, and time the engine again with the new views. The five AXI4-Lite
outputs are later because the AXI4-Lite reset register that gates them now also
drives the ID's decode. They stay within their budget at sign-off.

Release 2.0
-----------

Release 2.0 is a full base: both levels were laid out again from the RTL, which
now holds release 1.1's counter clear, and each level carries spare cells for
later metal-only changes (specification, Spare cells). The function at the
ports and registers is release 1.1's. The pins, pin order, outline and the eight
bank places and orientations are release 1.x's, so your floorplan stays, but
every layer of the layout and every timing view is new.

============================  ==============================================================
Item                          Release 2.0 against release 1.1
============================  ==============================================================
function                      unchanged: release 1.1's RTL, bench and interface
pins and pin order            unchanged at both levels: the top's 375 LEF pins and 373 table
                              pins, and the bank's 93 and 91, equal shape for shape
outline and obstructions      unchanged: 250.344 by 203.04 um with the notch obstructed on all
                              30 layers, and the bank's 44.28 by 86.4 um
spare cells                   9 clusters of 17 spares in each bank (153 spares, 18 tie cells)
                              and 18 in the spine (306 spares, 36 tie cells), fixed in the
                              rows next to the registers they serve, none in a channel, a
                              pin area or the notch
port timing arcs              688 at each corner at the top and 182 in the bank, none added
                              or removed, every one changed
largest change of an arc      top: +146.9 ps at SS, +99.3 ps at TT, +74.5 ps at FF, all on the
                              clock-to-output of ``s_axi_rdata[7]``; bank: -101.4 ps at SS on
                              the setup of ``req_ctx[0]``
largest change of a pin       +6.7 fF at the top, on ``scan_out[4]``
capacitance
============================  ==============================================================

The figures come from ``build/handoff/changes.txt`` (``make compare-releases``,
part of ``make handoff``), which lists the largest changes at each corner.
Replace every file of the hand-off, the LEF and the pin table included, even
though they are equal to release 1.1's, and time the engine again with the new
views. The spares are cells of the netlists and GDS like any other. They are
tied and have no loaded output, so they add no timing arc. With their inputs
low they leak 228 nW at SS in each bank and 456 nW in the spine (``make
spare-reach``).

.. image:: images/lke_top_spares.png
   :alt: The top with its 18 spare clusters boxed in the spine band and at the channel mouths

Release 1.1
-----------

Release 1.1 adds a counter clear: a write to STATUS with ``wdata[3]`` and
``wstrb[0]`` set clears the eight event counters and SB_PEAK (interface
document, Counter clear). Nothing else changes at the ports. The change was
made as an ECO on release 1.0's routed top, so you can swap the top's files
and keep the rest of your integration.

============================  ==============================================================
Item                          Release 1.1 against release 1.0
============================  ==============================================================
register                      STATUS bit 3, write 1 to clear the counters, reads 0
cells of the top              60 added (4 registers, 15 copies of release 1.0 gates and
                              buffers, 3 gates of the clear pulse, 32 gates on the core
                              reset's nets to the counters, 6 repair buffers), none moved,
                              resized or removed
nets rerouted                 115
pins and pin order            unchanged: the LEF's 375 pins and the pin table's 373 pins
                              are equal, shape for shape
outline and obstructions      unchanged: 250.344 by 203.04 um, the same obstructions on all
                              30 layers, and the LEF file is equal byte for byte
bank                          unchanged: every file of ``lke_bank/`` is equal to release
                              1.0's
port timing arcs              688 at each corner, of which 686 are release 1.0's; the two
                              new ones are setup and hold of ``s_axi_wdata[3]`` to
                              ``axi_clk``, whose pin now has 7.9 fF
largest change of an arc      +8.9 ps at SS, +6.7 ps at TT, +4.7 ps at FF, all on the setup
                              of ``s_axi_wvalid``; 33 arcs at SS, 18 at TT and 13 at FF
                              change by more than 1 ps
============================  ==============================================================

The figures come from ``build/handoff/changes.txt`` (``make compare-releases``,
part of ``make handoff``), which lists every changed arc, and from sign-off's
frozen check of the ECO (run record "Release 1.1 counter clear as an ECO").
Replace the top's GDS, netlist, SPEF, Liberty views and SDC files. The LEF, the
pin table and the bank's files may stay as they are. Drive ``s_axi_wdata[3]``
as the other write data bits, within the AXI4-Lite input budget.

Known weaknesses
----------------

- Hold margins are thin: 12.6 ps at the top and 14.2 ps in the bank at FF
  (sign-off of each level), and 13.5 ps flat at FF (``make flat-timing``). A
  later ECO has little room.
- Setup at SS keeps 16.2 ps at the top, on a release input into its port
  buffer (top sign-off). The top reached it only with its setup repair after
  global routing aimed at a margin of 25 ps, because the port inputs end close
  to whatever margin the repair aims at and a new placement moves them by
  several ps. The layout before the signed-off one, repaired to 10 ps, ended
  at +9.4 ps (run record "Release 3.1 power recovery"). The acquire and release
  input budgets of 400 and 500 ps must be held as given.
- The partition budgets pass with 0.5 ps in hand on the hold side of
  ``scan_out[3]`` in u_bank6 at SS (``make check-budgets``), so a change of the
  top's clock tree near a bank can fail them.
- Every port arc may differ from release 3.0's, because both levels were laid
  out again, and ``changes.txt`` lists each that moved by more than 1 ps.
  Release 3.0's arcs differ from release 2.1's by up to 346.7 ps at SS (1.2 GHz
  grade above). A timing run with an earlier release's views says nothing of
  release 3.1.
- The bank's Liberty view leaves the bank's own input wire capacitance out of
  its pin capacitance, so the top's sign-off and views are optimistic at the
  bank's input pins by up to 27.7 ps against flat timing. Every path across a bank pin keeps at
  least 301.7 ps of slack, so this is listed and not fixed (see Release 3.1).
- The SRAM has a typical view only, so every SRAM path figure and every power
  and drop figure is an estimate (see The SRAM's typical view).
- Both grades and both 3.x releases read ID 0x4C4B4502, so software cannot tell
  them apart by ID.
- The light-load figure of ``test=latency`` is a figure of the project's own,
  recorded beside the workload's. It is not a target, and no limit holds it.
- The lock hold limit of 30,000 cycles since release 2.1 is the pipeline's to
  keep, 25.0 us in the 1.2 GHz grade. A lock held longer can lose its lost
  way's protection as before, only later.
- Release 3.1 was laid out anew from the RTL, so every spare is free. At
  833 ps a change through a spare adds up to 168.3 ps at the top and 100.4 ps
  in the bank (``make spare-reach``), and an endpoint with less setup slack
  than that may not close in metal alone. The bank's worst setup slack is now
  36.2 ps (release 3.0: 68.0 ps).
- The top's views carry no OCV derate on their clock-to-output arcs. You must
  apply the func constraints' cell derates to them.
- The phase window of +-50 ps between ``clk`` and ``axi_clk`` at the pins is an
  assumption that the chip must meet. The engine does not check it.
- Two bank mutants survive because no port can show them (a clock-gate enable of
  registers whose every reader is gated, and a prescaler bit that only shifts the
  phase of the lost-way expiry), and one control mutant changes nothing in any
  reachable state (the waiter bit of an owner's release).
- After the hold-off that follows a core reset, a release of a lock that its
  packet does not hold, in a set with a lost way and no waiters of that lock,
  frees that way. That needs a parity error and a release in error at once, or
  a lock held past the hold limit, and is not protected against. During the
  hold-off such a release frees nothing, so a lost way found in the first
  32,768 cycles after a core reset, the power-up reset too, waits for its
  expiry even when its owner releases it (interface, Lock states).
- Release 4.0 keeps the acquire and release budgets of 400 and 500 ps only if
  your stages' registers stand at the pins (Release 4.0, Stages at the pins).
  The engine cannot check where they stand.
- Release 4.0's top keeps +9.8 ps of hold at FF, on a release input into its
  port buffer (sign-off of ``lke_top_l6``), against +12.6 ps in release 3.1.
