Top-level floorplan and power grid
==================================

The top level ``lke_top`` is an L. Its bounding box holds five bank columns
(c0 to c4, west to east) in two rows with the spine band between them, and the
action unit's notch takes the south row of c3 and c4. The floorplan script
(``flow/lke_top/floorplan.tcl``) derives every coordinate from the bank's
abstract of 44.28 by 86.40 um. The outline is fixed: the locked limits of
sign-off hold the top's bounding box to at most 50,830 um2 and the bank to at
most 3,826 um2, just above the figures below, so the bank cannot grow by a site
column or a row without failing both goals. The figures are those of
``build/lke_top/final.def``.

Outline
-------

=======================  ================================================
item                     value (um)
=======================  ================================================
bounding box             0, 0 to 250.344, 203.040
notch                    155.520, 0 to 250.344, 86.400 (16.1% of the box)
spine band               y from 86.400 to 116.640
rows                     one row short of the notch and 0.432 west of it
channels                 6.264 (c0-c1, c1-c2), 10.152 (c2-c3), 6.246 (c3-c4)
=======================  ================================================

The script puts the column origins on a 0.432 um grid, the common step of the
site and the M3 and M5 tracks. ``u_bank7`` is the exception: the placement moved
it 0.018 um west of the 206.064 um that the script asks for, to put its mirrored
pins on track, so its east edge stands 0.018 um inside the die and the channel
between c3 and c4 is 6.246 um. The channel between c2 and c3 is wider, because
the acquire and release pins and their repeaters stand in it. Every routing
layer carries an obstruction over the notch, and the die itself is the L
polygon, so the notch holds no cell, wire or pin.

============  =======  =======  ================  ===========
instance      column   row      origin (um)       orientation
============  =======  =======  ================  ===========
u_bank0       c0       north    0, 116.640        R0
u_bank1       c0       south    0, 0              MX
u_bank2       c1       north    50.544, 116.640   R0
u_bank3       c1       south    50.544, 0         MX
u_bank4       c2       north    101.088, 116.640  R0
u_bank5       c2       south    101.088, 0        MX
u_bank6       c3       north    155.520, 116.640  R0
u_bank7       c4       north    206.046, 116.640  MY
============  =======  =======  ================  ===========

The bank's pins are on its south edge, so the north row keeps R0 and the south
row is mirrored about the x axis to face the spine.

Pins
----

The pins follow the data flow along their edge, and each port's bits stand
together in bit order. The request ports take a slot in the middle of the
channel between c2 and c3 on every second M3 track: ``acq0`` then ``acq1`` on the
north edge, and ``rel0`` then ``rel1`` on the south edge. Each port runs
``req_valid``, ``req_data[0]`` to ``req_data[43]``, ``req_ready``,
``rsp_valid``, ``rsp_data[0]`` to ``rsp_data[9]``, west to east. The west edge
takes every second M4 track, south to north, in this order: ``s_axi_aw*``
(``awvalid``, ``awready``, ``awaddr``), ``s_axi_w*`` (``wvalid``, ``wready``,
``wdata``, ``wstrb``), ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``, ``axi_clk``,
``clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in[0]`` to
``scan_in[16]`` and ``scan_out[0]`` to ``scan_out[16]``. ``clk`` stands at the
middle of the spine band, where its tree starts.

=========================================  ======  ======  ==========  ===========================
ports                                      edge    pins    layer,      span (um)
                                                           pitch (um)
=========================================  ======  ======  ==========  ===========================
``acq0_*``, ``acq1_*``                     north   114     M3, 0.072   x from 146.385 to 154.521
``rel0_*``, ``rel1_*``                     south   114     M3, 0.072   x from 146.385 to 154.521
``s_axi_*``, clocks, resets, ``scan_*``    west    145     M4, 0.096   y from 91.260 to 105.084,
                                                                       ``clk`` at 101.532
=========================================  ======  ======  ==========  ===========================

No pin stands on the notch edges. The generated pin tables (Pin order) give every pin of both levels as placed.

Placement regions
-----------------

Only the AXI4-Lite slave and its reset synchronizer are held to a region, at the
west end of the spine (c0). The hub (port buffers, scoreboard, crossbar, response
gather, trunk return registers and counters) is left to timing-driven placement,
which puts the port buffers and the scoreboard around the channel between c2
and c3 and the response gather over c2. A hub region from the middle of c1 to
the middle of c3 was tried and dropped, because its cells piled against the
region's edges and left route violations there (run record "lke_top, routing and
GDS").

The registers that drive each bank's ``rst_n``, ``inject_parity`` and
``inject_generation`` pins, with the inverters between them and the pin, are
placed at the pin before legalization. Timing-driven placement sees the bank
only through its view, and it left the register of bank 7 far beyond the bank's
input budget.

Power grid
----------

Signals and clocks route on M2 to M7 at the top and on M2 to M5 in the bank. M1
carries only the cell rails and pins, and M8 and M9 carry only power. The table
gives the top's grid as built, with the centre of each net's first strap
(``build/lke_top/final.def``).

=====  ====  ==========  ==========  ===============  =================================  ===========
layer  dir   width (um)  VDD-VSS     pitch (um)       first strap (um)                   straps per
                         space (um)                                                      net
=====  ====  ==========  ==========  ===============  =================================  ===========
M1/M2  H     0.018                   row (0.27)       follow-pins
M5     V     0.120       0.072       5.4, cut around  VSS 0.300, VDD 0.492                49
                                     the banks
M6     H     0.288       0.096       2.7              VSS 0.513, VDD 0.897                75
M7     V     0.544                   5.4              VSS 2.0, VDD 4.7                   46
M8     H     2.0         1.0         6.0              VDD 3.3, VSS 6.3                   34 VDD, 33 VSS
M9     V     2.0         1.0         6.0              VSS 1.0, VDD 4.0                   42 VSS, 41 VDD
=====  ====  ==========  ==========  ===============  =================================  ===========

The M6 straps cross the banks' M5 supply straps and join them through a grid
with a 1.0 um halo. The vias from M6 to M7 and from M8 to M9 have an explicit
cut pitch (0.078 and 0.114 um), because the default via arrays break the kit's
via spacing there. The supply pins are on M9.

The bank has follow-pin rails on M1 and M2 and vertical M5 straps 0.504 um wide,
0.072 um apart, at 2.976 um for each pair: 14 VDD and 14 VSS straps running over
the SRAMs, which are its supply pins. The SRAMs' M4 supply bars are joined to M5.

Bump map
--------

The bumps are 16 um pads on a 30 um square array, power and ground alternating
like a chess board, so each rail has a bump every 42.4 um on the diagonals. One
row runs along the middle of the spine band to feed the spine over the notch, and
no bump lies over the notch. A bump feeds its net where that net's M8 and M9
straps cross under the pad. ``make lke_top-ir`` writes the same list as
``build/lke_top/ir/bumps.csv`` and the feed points as
``build/lke_top/ir/sources.toml``, in the form of the sign-off configuration's
power sources. The table below was produced by that target on the current
placement, and its feed points (144 on VDD, 207 on VSS) are the power sources of
the top's sign-off configuration.

.. csv-table::
   :header: bump, net, x (um), y (um), feed points

   D00, VDD, 20.172, 11.520, 6
   D02, VDD, 80.172, 11.520, 6
   D04, VDD, 140.172, 11.520, 6
   D11, VDD, 50.172, 41.520, 6
   D13, VDD, 110.172, 41.520, 6
   D20, VDD, 20.172, 71.520, 6
   D22, VDD, 80.172, 71.520, 6
   D24, VDD, 140.172, 71.520, 6
   D31, VDD, 50.172, 101.520, 6
   D33, VDD, 110.172, 101.520, 6
   D35, VDD, 170.172, 101.520, 6
   D37, VDD, 230.172, 101.520, 6
   D40, VDD, 20.172, 131.520, 6
   D42, VDD, 80.172, 131.520, 6
   D44, VDD, 140.172, 131.520, 6
   D46, VDD, 200.172, 131.520, 6
   D51, VDD, 50.172, 161.520, 6
   D53, VDD, 110.172, 161.520, 6
   D55, VDD, 170.172, 161.520, 6
   D57, VDD, 230.172, 161.520, 6
   D60, VDD, 20.172, 191.520, 6
   D62, VDD, 80.172, 191.520, 6
   D64, VDD, 140.172, 191.520, 6
   D66, VDD, 200.172, 191.520, 6
   S01, VSS, 50.172, 11.520, 9
   S03, VSS, 110.172, 11.520, 9
   S10, VSS, 20.172, 41.520, 9
   S12, VSS, 80.172, 41.520, 9
   S14, VSS, 140.172, 41.520, 9
   S21, VSS, 50.172, 71.520, 9
   S23, VSS, 110.172, 71.520, 9
   S30, VSS, 20.172, 101.520, 9
   S32, VSS, 80.172, 101.520, 9
   S34, VSS, 140.172, 101.520, 9
   S36, VSS, 200.172, 101.520, 9
   S41, VSS, 50.172, 131.520, 9
   S43, VSS, 110.172, 131.520, 9
   S45, VSS, 170.172, 131.520, 9
   S47, VSS, 230.172, 131.520, 9
   S50, VSS, 20.172, 161.520, 9
   S52, VSS, 80.172, 161.520, 9
   S54, VSS, 140.172, 161.520, 9
   S56, VSS, 200.172, 161.520, 9
   S61, VSS, 50.172, 191.520, 9
   S63, VSS, 110.172, 191.520, 9
   S65, VSS, 170.172, 191.520, 9
   S67, VSS, 230.172, 191.520, 9

Static drop estimate
--------------------

The estimate takes 3 mW for each SRAM and 3.5 W/mm2 for the logic, which gives
21.5 mW for each bank and 42.1 mW for the spine, 213.8 mW in all. The spine's
share is spread over the placed cells by area, and the drop is solved at the
typical supply of 0.7 V with the kit's sheet and via resistances (M8 and M9
taking M7's, because the kit gives them none). The top's share of the limit is
2.2%. These figures rest on the estimate, not on the workload's power. They come
from ``make lke_top-ir`` on the current placement, with ``IR_BUMP_PITCH`` set to
50 and 40 for the first two rows.

===========  =======  ==============  ==============
bump pitch   bumps    VDD drop        VSS drop
===========  =======  ==============  ==============
50 um        13       2.42%           3.36%
40 um        26       1.75%           1.57%
30 um        47       1.46%           1.37%
===========  =======  ==============  ==============

The 30 um array is kept. Its worst points lie at the row ends in the channel
between c2 and c3.

Static drop at sign-off
-----------------------

Sign-off's own drop check solves the static drop at the typical supply with
each level's power from its workload run at the typical corner. The top is fed
at the 144 VDD and 207 VSS feed points of its bumps, and the bank at its 14
supply pin shapes of each net. The check passes at both levels, so the drop no
longer stands open.
The top draws 315.4 mW, 307.3 mW of it in the banks, which is 7.4 W/mm2 over the
L, half again the estimate above.

=========  ====  ======  ======  ====================  ========================================
level      rail  drop    limit   worst point           source
=========  ====  ======  ======  ====================  ========================================
lke_top    VDD   1.75%   2.2%    ``u_bank1``, 12.2 mV  ``build/signoff/lke_top/report.json``
lke_top    VSS   1.51%   2.2%    ``u_bank7``, 10.6 mV  ``build/signoff/lke_top/report.json``
lke_bank   VDD   0.30%   0.8%    an SRAM, 2.09 mV      ``build/signoff/lke_bank/report.json``
lke_bank   VSS   0.36%   0.8%    an SRAM, 2.53 mV      ``build/signoff/lke_bank/report.json``
=========  ====  ======  ======  ====================  ========================================

The drops of the two levels add, to 2.05% on VDD and 1.87% on VSS, within the
3% of the whole. With the bumps at 40 um, sign-off's check reads 2.18% on VDD
and 2.10% on VSS, and at 50 um it fails at 2.84% and 4.39% (``make
lke_top-ir-margin``, run record "Release 1.0 from a clean checkout"), so the
30 um array keeps about 0.45 point of the top's share in hand.

In release 3.1, with the SRAM clocks gated, the top draws 189.3 mW on the
workload, 180.6 mW of it in the banks, and the shares are 2.4% at the top and
0.6% in the bank. The same bumps then give:

=========  ====  ======  ======  ========================================
level      rail  drop    limit   source
=========  ====  ======  ======  ========================================
lke_top    VDD   1.03%   2.4%    ``build/signoff/lke_top_lp/report.json``
lke_top    VSS   0.89%   2.4%    ``build/signoff/lke_top_lp/report.json``
lke_bank   VDD   0.10%   0.6%    ``build/signoff/lke_bank_lp/report.json``
lke_bank   VSS   0.16%   0.6%    ``build/signoff/lke_bank_lp/report.json``
=========  ====  ======  ======  ========================================

``make lke_top-ir-margin`` reads 1.28% (VDD) and 1.24% (VSS) with the bumps at
40 um, and 1.68% and 2.59% at 50 um, where VSS fails, so the 30 um array stays
(run record "Release 3.1 power recovery").

Six-column L
------------

Release 4.0 lays out the same module ``lke_top`` again as the level
``lke_top_l6``, in ``build/lke_top_l6``. It is an L of six bank columns (c0 to
c5, west to east), and the action unit's notch takes the south row of c2 to
c5. The bank is release 3.1's, unchanged, and the spine band, the row and column
grids and the power grid are those of the five-column L. The notch takes 27.7%
of the bounding box, where the L of the requirements gives it about a sixth.
That share is the requirement of the new chip, and ``lke_top_l6`` is held to it
by the plan's notch share of 27% to 28.5% in the floorplan check and by the
locked die-area goal of 61,100 um2.

Both tops are made by the same floorplan script, which reads its level's entry
of ``flow/lke_top/floorplans.json``: the column count, the channel between each
pair of columns, the pin channel, the notch columns with their planned share,
the spine band and the bank table, and for ``lke_top_l6`` the trunk reach and
the scan stitch option described below. The script rounds each column pitch up
to the 0.432 um grid, so a channel of 6 um comes out at 6.264 um and one of
10 um at 10.152 um. The figures below come from the floorplan check
(``make lke_top-floorplan-check`` and ``make lke_top_l6-floorplan-check``) on
each top's placed DEF.

Outline of both tops
~~~~~~~~~~~~~~~~~~~~

=======================  ==================================  ==================================
item                     ``lke_top`` (release 3.1)           ``lke_top_l6`` (release 4.0)
=======================  ==================================  ==================================
bounding box (um)        0, 0 to 250.344, 203.040            0, 0 to 300.888, 203.040
box area (um2)           50,829.8                            61,092.3
notch (um)               155.520, 0 to 250.344, 86.400       104.976, 0 to 300.888, 86.400
notch share of the box   16.1% (14.3% to 20% planned)        27.7% (27% to 28.5% planned)
bank columns             5, origins at x 0, 50.544,          6, origins at x 0, 50.544,
                         101.088, 155.520, 206.046           104.976, 155.538, 206.064, 256.590
channels (um)            6.264, 6.264, 10.152, 6.246         6.264, 10.152, 6.282, 6.246, 6.246
pin channel              c2-c3, 10.152 um                    c1-c2, 10.152 um
notch columns            c3 and c4, south row                c2 to c5, south row
spine band               y from 86.400 to 116.640            y from 86.400 to 116.640
=======================  ==================================  ==================================

The pin channel stays at the west edge of the notch, so in ``lke_top_l6`` it
moves one column west and the notch grows to 195.912 um, against 94.824 um in
release 3.1. The areas are the die-area figures of the sign-off reports of
``lke_top_lp`` and ``lke_top_l6``.

Banks
~~~~~

============  =======  =======  ================  ===========
instance      column   row      origin (um)       orientation
============  =======  =======  ================  ===========
u_bank0       c0       north    0, 116.640        R0
u_bank1       c0       south    0, 0              MX
u_bank2       c1       north    50.544, 116.640   R0
u_bank3       c1       south    50.544, 0         MX
u_bank4       c2       north    104.976, 116.640  R0
u_bank5       c3       north    155.538, 116.640  MY
u_bank6       c4       north    206.064, 116.640  R0
u_bank7       c5       north    256.590, 116.640  MY
============  =======  =======  ================  ===========

The four banks east of the pin channel stand alone in their columns over the
notch. They alternate R0 and MY, so that the pin fields of two neighbours
mirror each other across their channel. The macro placer moves each MY copy
0.018 um off its column to put its pins on track: ``u_bank5`` east of the
155.520 um that the script asks for and ``u_bank7`` west of 256.608 um, so the
east edge of ``u_bank7`` stands 0.018 um inside the die.

Pins of the six-column L
~~~~~~~~~~~~~~~~~~~~~~~~

Every port keeps its edge, layer, pitch and place in the order of release 3.1
(Pins above). The acquire and release pins move with the pin channel to the
channel between c1 and c2, at the notch's west corner, and the west edge is
unchanged. The spans are those of ``build/lke_top_l6/final.def``.

=========================================  ======  ======  ==========  ===========================
ports                                      edge    pins    layer,      span (um)
                                                           pitch (um)
=========================================  ======  ======  ==========  ===========================
``acq0_*``, ``acq1_*``                     north   114     M3, 0.072   x from 95.841 to 103.977
``rel0_*``, ``rel1_*``                     south   114     M3, 0.072   x from 95.841 to 103.977
``s_axi_*``, clocks, resets, ``scan_*``    west    145     M4, 0.096   y from 91.260 to 105.084,
                                                                       ``clk`` at 101.532
=========================================  ======  ======  ==========  ===========================

Trunk reach and scan stitch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two steps of the placement run for ``lke_top_l6`` alone, turned on by its
entry in ``flow/lke_top/floorplans.json`` (``trunk_reach_um`` and
``scan_beside_banks``). Both keep the top's share of a bank pin within the
bank's 300 ps budget where the spine is longer.

Timing-driven placement sees a bank only through its view, so it pulls the
trunk's response and deferred registers of a distant bank toward the response
gather and spends the bank's output budget on the top's wire. After global
placement, the step moves those registers and their clock gates back along
the spine band to within 30 um of their bank's column, takes along the
inverters on the way from the bank and removes the buffers there. On the final
layout it moved 64 cells and removed 96 buffers
(``build/lke_top_l6/place.log``). The later stages repair against
``constraints/lke_top.repair.sdc`` (named ``lke_top_l6.repair.sdc`` at release
4.0), which adds to the functional constraints a maximum delay of 513 ps (the
period less 320 ps) through every bank output,
so that repair leaves the top's side of each bank output within budget. It
also counts the port delays from the register nearest each corner's mean clock
arrival, the slow corner's for maximum delays and the fast corner's for
minimum delays, as sign-off does. Sign-off and the hand-off's SDC use the
functional constraints.

Each of the core scan chains 0 to 15 runs from its ``scan_in`` pin through a
segment of the spine's ``clk`` flops, cut west to east, and then through two
chains of one bank, each followed by a spine flop, to its ``scan_out`` pin.
Before the segments are cut, three spine flops for each chain are taken out:
the one nearest its bank's first scan input, which closes the segment, the one
nearest the middle between the two bank chains, which stands between them, and
the one nearest the second chain's scan output, which ends the chain. A bank's
scan inputs are then driven from the spine flops nearest them, even where the
chain's own segment lies a column away (Design review, D5). A chain of a bank
over the notch ends beside that bank, and its last flop drives the wire back
to the west edge, which mode func times against the core scan budget of 450 ps
(Design review, D4). The chains hold 1,072 and 1,073 flops on ``clk`` and 81
on ``axi_clk`` (floorplan check of ``lke_top_l6``).

Power grid and bumps of the six-column L
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of Power grid above, over the longer L. In the abstract, VDD
has 50 M9 shapes and VSS 51, against 41 and 43 in release 3.1
(``build/handoff-4.0/changes.txt``).

The bumps follow the pattern of Bump map: 16 um pads on a 30 um square array,
VDD and VSS alternating like a chess board, a row along the middle of the
spine band and none over the notch. ``make lke_top_l6-ir`` placed 49 bumps in
10 columns and 7 rows, 25 for VDD and 24 for VSS, each with 6 feed points, and
wrote them to ``build/lke_top_l6/ir/bumps.csv``. The 150 VDD and 144 VSS feed
points are the power sources of the sign-off configuration of ``lke_top_l6``.

.. csv-table::
   :header: bump, net, x (um), y (um), feed points

   D00, VDD, 15.444, 11.520, 6
   D02, VDD, 75.444, 11.520, 6
   D11, VDD, 45.444, 41.520, 6
   D20, VDD, 15.444, 71.520, 6
   D22, VDD, 75.444, 71.520, 6
   D31, VDD, 45.444, 101.520, 6
   D33, VDD, 105.444, 101.520, 6
   D35, VDD, 165.444, 101.520, 6
   D37, VDD, 225.444, 101.520, 6
   D39, VDD, 285.444, 101.520, 6
   D40, VDD, 15.444, 131.520, 6
   D42, VDD, 75.444, 131.520, 6
   D44, VDD, 135.444, 131.520, 6
   D46, VDD, 195.444, 131.520, 6
   D48, VDD, 255.444, 131.520, 6
   D51, VDD, 45.444, 161.520, 6
   D53, VDD, 105.444, 161.520, 6
   D55, VDD, 165.444, 161.520, 6
   D57, VDD, 225.444, 161.520, 6
   D59, VDD, 285.444, 161.520, 6
   D60, VDD, 15.444, 191.520, 6
   D62, VDD, 75.444, 191.520, 6
   D64, VDD, 135.444, 191.520, 6
   D66, VDD, 195.444, 191.520, 6
   D68, VDD, 255.444, 191.520, 6
   S01, VSS, 45.444, 11.520, 6
   S10, VSS, 15.444, 41.520, 6
   S12, VSS, 75.444, 41.520, 6
   S21, VSS, 45.444, 71.520, 6
   S30, VSS, 15.444, 101.520, 6
   S32, VSS, 75.444, 101.520, 6
   S34, VSS, 135.444, 101.520, 6
   S36, VSS, 195.444, 101.520, 6
   S38, VSS, 255.444, 101.520, 6
   S41, VSS, 45.444, 131.520, 6
   S43, VSS, 105.444, 131.520, 6
   S45, VSS, 165.444, 131.520, 6
   S47, VSS, 225.444, 131.520, 6
   S49, VSS, 285.444, 131.520, 6
   S50, VSS, 15.444, 161.520, 6
   S52, VSS, 75.444, 161.520, 6
   S54, VSS, 135.444, 161.520, 6
   S56, VSS, 195.444, 161.520, 6
   S58, VSS, 255.444, 161.520, 6
   S61, VSS, 45.444, 191.520, 6
   S63, VSS, 105.444, 191.520, 6
   S65, VSS, 165.444, 191.520, 6
   S67, VSS, 225.444, 191.520, 6
   S69, VSS, 285.444, 191.520, 6

Drop of the six-column L
~~~~~~~~~~~~~~~~~~~~~~~~

``make lke_top_l6-ir`` solves the early estimate of Static drop estimate on the
final placement with these bumps. It counted an L of 44,166 um2, 171.7 mW in
the banks and 47.5 mW in the spine's 19,667 cells, 219.1 mW in all, and read
1.01% on VDD, at a scoreboard register at (143.694, 94.770) um, and 1.11% on
VSS, at a scoreboard register at (105.759, 91.800) um. At the east end of the
north arm, east of x 256.590 um over ``u_bank7``, it read 0.52% and 0.60%
(``build/lke_top_l6/ir.log``), so the far end of the longer arm is not the
worst point. The bump map is the same as that of the first placement, whose
feed points the sign-off configuration names. The row of bumps along
the spine band runs over the whole length of the L.

Sign-off's drop check solves the static drop of ``lke_top_l6`` at the
typical supply with the workload's power, 189.63 mW, of which 180.62 mW is in
the banks, at the 150 VDD and 144 VSS feed points. The bank's figures are those
of the sign-off of ``lke_bank_lp``, which is the same bank.

=============  ====  ======  ======  ======================================
level          rail  drop    limit   worst point
=============  ====  ======  ======  ======================================
lke_top_l6     VDD   0.90%   2.4%    ``u_bank1``, 6.31 mV
lke_top_l6     VSS   0.85%   2.4%    ``u_bank7``, 5.94 mV
lke_bank       VDD   0.10%   0.6%    an SRAM, 0.68 mV
lke_bank       VSS   0.16%   0.6%    an SRAM clock gate, 1.11 mV
=============  ====  ======  ======  ======================================

The figures of ``lke_top_l6`` come from ``build/signoff/lke_top_l6/report.json``
and those of the bank from ``build/signoff/lke_bank_lp/report.json``. The top
drops less than release 3.1's five-column L (1.03% on VDD and 0.89% on VSS),
whose banks draw the same power. The drops of the two levels add to 1.00% on
VDD and 1.01% on VSS, within the 3% of the whole.

``make lke_top_l6-ir-margin`` ran sign-off's drop check on the final layout of
``lke_top_l6`` with the bumps of the same pattern on coarser arrays, each with
its own feed points:

==========  =====  ============  ==========  ==========  ======
bump pitch  bumps  feed points   VDD drop    VSS drop    result
                   VDD, VSS
==========  =====  ============  ==========  ==========  ======
30 um       49     150, 144      0.90%       0.85%       pass
40 um       30     112, 107      1.17%       1.12%       pass
50 um       14     46, 52        2.20%       2.45%       fail
==========  =====  ============  ==========  ==========  ======

The 30 um row is the sign-off of ``lke_top_l6``, and the others are in
``build/signoff/ir-margin-lke_top_l6-40`` and ``-50``. At 50 um the VSS drop is
over the top's 2.4%, and at 40 um both rails pass with 1.2 points in hand. The
30 um array is kept, as for the five-column L.

Spare cells of the six-column L
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine of ``lke_top_l6`` holds 22 spare clusters, release 3.1's 18 scaled
by the length of the spine band (300.888 / 250.344) and rounded up, each of the
17 spares and 2 tie cells of the plan (specification, Spare cells), 418 cells
in all. The reach bound stays 40 um, and the groups are those of the
five-column top (the level ``lke_top_l6`` of ``flow/common/spares.json``). The
placement put the farthest functional register 30.01 um from a cluster centre
(``build/lke_top_l6/place.log``). On the final layout ``check-spares`` passes
(``make checks`` on ``lke_top_l6``): each of the 22 clusters holds the plan's
mix, all 770 spare inputs are tied by a tie cell of their own cluster, and the
farthest register from a spare of any kind is 33.26 um away
(``port[3].u_buffer.entry[1].data_q[30]`` from ``spare_09_one_0``), within the
40 um bound.

``make spare-reach`` times each spare kind of ``lke_top_l6`` with 60 um of
wire on each side, 1.5 times the bound, with the top's functional
constraints. A change through a spare adds at most 168.3 ps, the least setup
slack is 422.0 ps at SS and the least hold slack 65.1 ps at FF, the same as in
the five-column top, since the bound and the constraints are the same. The 22
clusters leak 45.2 nW at TT and 556.8 nW at SS with their inputs low, 0.16% of
the leakage of the sign-off of ``lke_top_l6`` at TT
(``build/checks/spare-reach/reach.csv`` and ``leakage.csv``).

Area recovery
-------------

Release 5.0 lays release 3.1's engine out again in a narrower five-column L,
with a smaller bank, thinner halos and narrower plain channels. No layout of
release 5.0 exists yet, so the figures of release 3.1 below are measured on
release 3.1's clean-run databases and those of release 5.0 are the arithmetic
of the new outline.

Release 3.1 by part
~~~~~~~~~~~~~~~~~~~

``scripts/area-by-part`` measures every part from the routed DEFs of both
levels and the netlist's cell area from the bank's floorplan log. It also
counts the placed cells of each channel and of the spine band by kind. You can
rerun it on a build with:

.. code-block:: text

   scripts/area-by-part --bank-def build/lke_bank/final.def \
     --bank-log build/lke_bank/floorplan.log --top-def build/lke_top/final.def \
     --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
     --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
     --lef $PLATFORM_DIR/lef/fakeregfile_128x64.lef

The script stops with an error on a missing file, a DEF without its
``DIEAREA``, ``UNITS``, ``ROW`` or ``COMPONENTS`` lines, a statement of those
sections that it cannot parse, or a floorplan log without the netlist's cell
area. The figures below are its output on release 3.1's clean run.

==============================  ==========================  ==========  =======
bank part                       size (um)                   area (um2)  share
==============================  ==========================  ==========  =======
die                             44.28 x 86.40               3,825.8     100%
ring between core and die       1.08 wide                   277.6       7.3%
SRAMs                           4 x 8.36 x 33.60            1,123.6     29.4%
halos on the pin edges          2 x 2.16 x (67.20 + 2.16)   299.6       7.8%
halos on the south edges        2 x 8.36 x 2.16             36.1        0.9%
free core                       core of 42.12 x 84.24 less  2,088.9     54.6%
                                the SRAMs and their halos
rows as cut                     55 full rows and 257 rows   2,086.8
                                of 21.06
netlist at the floorplan        standard cells              1,119.9     53.61% of
                                                                        the free core
final cells                     taps in, 26,837 fill cells  1,338.9     64.16% of
                                (748.0 um2) out                         the rows
==============================  ==========================  ==========  =======

The SRAMs' outer edges lie on the core edge. Their north edges stand 0.024 um
below it, because the floorplan script puts each SRAM edge down onto the
0.048 um M4 grid. The channel between the SRAM columns is 25.40 um wide, 21.08
um less the halos, and its rows are 21.06 um on the site grid. The region south
of the SRAMs is 17.016 um high, 14.856 um less the halo, and holds 55 full rows
(14.85 um).

==============================  ==================================  ==========  =======
top part                        extent (um)                         area (um2)  share
==============================  ==================================  ==========  =======
bounding box                    250.344 x 203.040                   50,829.8    100%
banks                           8 x 44.28 x 86.40                   30,606.3    60.2%
notch                           94.824 x 86.400                     8,192.8     16.1%
spine band                      250.344 x 30.240                    7,570.4     14.9%
channels                        7 between banks, and 0.018 east     4,460.3     8.8%
                                of ``u_bank7``
L                               bounding box less notch             42,637.1    83.9%
==============================  ==================================  ==========  =======

A cell is counted in the region that holds its origin. Clock tree cells are the
cells that drive a clock net (the tree's buffers, the clock gates and the root
delay buffers). The last column is the cell area with taps and without fill
over the row area of the region.

==================  ==================  ==========  =====  =======  =========  =========  ======  =====  ======
region              x (um)              rows (um2)  taps   fill     buffers,   registers  other   clock  use of
                                                                    inverters             logic   tree   rows
==================  ==================  ==========  =====  =======  =========  =========  ======  =====  ======
c0-c1 north         44.280 to 50.544    363.9       640    11,492   67         15         1       2      8.0%
c1-c2 north         94.824 to 101.088   363.9       640    10,333   89         72         110     2      17.7%
c2-c3 north (pins)  145.368 to 155.520  699.8       640    18,772   461        156        262     22     22.6%
c3-c4 north         199.800 to 206.046  363.9       640    11,836   0          0          0       1      5.2%
c0-c1 south         44.280 to 50.544    363.9       640    11,246   136        4          46      21     10.0%
c1-c2 south         94.824 to 101.088   363.9       640    11,837   1          0          0       0      5.2%
c2-c3 south (pins)  145.368 to 155.520  751.2       640    20,027   454        175        318     25     23.3%
spine band          0 to 250.344        7,147.7     802    187,351  4,110      2,256      5,153   145    24.4%
==================  ==================  ==========  =====  =======  =========  =========  ======  =====  ======

Besides taps and fill, the channel between c0 and c1 holds 292 cells, the one
between c1 and c2 holds 274, the pin channel holds 1,873, and the channel
between c3 and c4 holds one clock buffer (``clkbuf_leaf_3_clk``) on its edge
with the spine band. No cell stands outside the channels and the spine band.

What each part must hold
~~~~~~~~~~~~~~~~~~~~~~~~

============================  =======================================================  ============  ============
part                          what must stand there                                    release 3.1   release 5.0
============================  =======================================================  ============  ============
SRAM pin edge                 the SRAM's 210 M4 pins, 0.144 um apart (every third      2.16 um halo  1.08 um halo
                              track of the 0.048 um M4 pitch), and their vias down
                              to the cells
SRAM south edge               no pins, only the gap between the macro and the rows     2.16 um halo  0.54 um halo
SRAM outer and north edges    nothing, because they lie on the core edge               no halo       no halo
macro power grid              the bank's M5 straps over each SRAM, which take its 44   over the      over the
                              VDD and 44 VSS M4 supply bars                            SRAM          SRAM
taps                          ``TAPCELL_ASAP7_75t_R`` every 25 um, and in the top's    6.264 um      4.32 um
                              channels 1 um from a bank                                channels      channels
bank ring                     nothing that the top needs, because the top keeps its    1.08 um       0.54 um
                              own rows 1.0 um from a bank in x and 1.08 um in y
pin slot                      114 pins on each of the north and south edges, on        10.152 um     10.368 um
                              every second M3 track, 0.072 um each, 8.2 um in all      channel       channel
spine band                    30.24 um (112 rows), because global routing already      30.24 um      30.24 um
                              overflows 12 gcell edges by one track at the hub (x
                              112.9 to 162.5 um, y 102.6 to 114.0 um)
============================  =======================================================  ============  ============

The overflow is that of the global route of release 3.1's clean run
(``build/lke_top/reports/route.congestion.rpt``).

Release 5.0 outline
~~~~~~~~~~~~~~~~~~~

The bank keeps its height, so the two rows of banks and the spine band keep the
top's height of 203.040 um. The columns stay on the 0.432 um grid.

===================================  ============================  ================================================  ================
bank                                 release 3.1                   release 5.0                                       limit
===================================  ============================  ================================================  ================
die (um)                             44.28 x 86.40                 41.04 x 86.40
die area (um2)                       3,825.8                       3,545.9                                           at most 3,546
ring (um)                            1.08 (277.6 um2)              0.54 (136.5 um2)
core (um)                            42.12 x 84.24                 39.96 x 85.32 (740 sites of 0.054, 316 rows
                                     (780 sites, 312 rows)         of 0.27)
core area (um2)                      3,548.2                       3,409.4
halos, pin and south edge (um)       2.16, 2.16                    1.08, 0.54
SRAMs and halos (um2)                1,459.3                       2 x (8.36 + 1.08) x (2 x 33.6 + 0.54) = 1,278.9
free core (um2)                      2,088.9                       3,409.4 - 1,278.9 = 2,130.5
starting utilization                 53.61%                        1,119.9 / 2,130.5 = 52.57%                        at most 54%
rows as cut (um2)                    2,086.8                       2,123.4 (64 full rows and 252 rows of 21.06)
channel between SRAM columns (um)    25.40 (21.08 of rows)         39.96 - 2 x 8.36 = 23.24 (21.08 of rows)
south of the SRAMs (um)              17.016 (14.856 less halo)     85.32 - 2 x 33.6 = 18.12 (17.58 less halo)
===================================  ============================  ================================================  ================

The rows as cut of release 5.0 follow the floorplan script, which puts the
SRAMs 0.036 um below the core's top on the M4 grid, so 17.28 um of rows remain
south of them. The same rule gives release 3.1's 2,086.8 um2. Release 3.1's
final cells (1,338.9 um2) would take 63.1% of these rows.

The lock mends add 257 registers to the bank, and its netlist then starts with
1,304.3 um2 of cells: 62.44% of release 3.1's free core and 61.22% of release
5.0's, over the 54% that sized both outlines. The outlines stay, since the
die-area goals fix them, and the floorplan caps the start at 64%.

============================  ============================  ================================================  ================
top                           release 3.1                   release 5.0                                       limit
============================  ============================  ================================================  ================
column step (um)              50.544 and 54.432             45.36 (105 x 0.432) and 51.408 (119 x 0.432)
plain channels (um)           6.264 (6.246 for c3-c4)       4.32, 2.32 of rows                                at most 12
pin channel (um)              10.152                        10.368                                            at most 12
bounding box (um)             250.344 x 203.040             5 x 41.04 + 3 x 4.32 + 10.368 = 228.528,
                                                            2 x 86.40 + 30.24 = 203.040
box area (um2)                50,829.8                      228.528 x 203.040 = 46,400.3                      at most 46,500
banks (um2)                   30,606.3 (60.2%)              8 x 3,545.9 = 28,366.8 (61.1%)
notch (um2)                   94.824 x 86.40 = 8,192.8      86.40 x 86.40 = 7,465.0 (16.1%)                   14.3% to 20%
                              (16.1%)
spine band (um2)              7,570.4 (14.9%)               228.528 x 30.24 = 6,910.7 (14.9%)
channels (um2)                4,460.3 (8.8%)                (5 x 4.32 + 2 x 10.368) x 86.40 = 3,657.8 (7.9%)
L (um2)                       42,637.1                      46,400.3 - 7,465.0 = 38,935.4                     at most 39,000
============================  ============================  ================================================  ================

The bank shrinks by 279.9 um2 (7.3%), the box by 4,429.5 um2 (8.7%) and the L
by 3,701.7 um2 (8.7%). The notch spans c3 and c4, from x 142.128 um to the east
edge.

In release 5.0 a plain channel holds only a row of taps, 2.32 um wide between
the 1 um halos of its banks, and placement blockages keep the cells that stood
there in release 3.1 in the spine band. From the counts above, that moves 567
cells (74.1 um2) into the spine band. The band is 21.816 um narrower (250.344 -
228.528), so its rows shrink from 7,147.7 to 6,518.3 um2, which is 104 full
rows of 228.528 um plus the rows that reach into the channels and over the
notch. Counted the same way, release 3.1's band gives its measured 7,147.7
um2. The spine band's cells then take (1,743.2 + 74.1) / 6,518.3 = 27.9% of
its rows, against 24.4% in release 3.1 (taps in, fill out).

Release 5.0 as built
~~~~~~~~~~~~~~~~~~~~

The layouts of ``lke_bank_ar`` and ``lke_top_ar`` keep the outline above: the
bank is 41.04 by 86.40 um with its SRAM columns at x 0.540 and 32.140 um, from
y 18.624 to 85.824 um, and their halos per edge, and the top's box is 228.528 by
203.040 um with the notch from x 142.128 um. The final rows of the bank hold
62.34% of cells (taps in, fill out) against 64.16% in release 3.1, and the
spine band 26.6% against 24.4%. The plain channels hold their taps alone, 640
in each, and the pin channel 1,296 cells in its north half and 1,203 in its
south half (``scripts/area-by-part`` on the final DEFs; run record "Release
5.0 area recovery").

The bank's M5 straps keep their width and pitch, but start 2.7 um into the
core instead of 1.5 um, so that no VDD and VSS pair straddles an SRAM's edge:
at 1.5 um a pair crossed the pin edge of the east SRAMs, and its vias to the
macro's M4 bars broke the M4 spacing and width rules. The offset is a setting
of the bank's plan.

The bumps follow the pattern of Bump map over the narrower L. ``make
lke_top_ar-ir`` placed 47 bumps in 8 columns and 7 rows, 24 for VDD and 23 for
VSS, each with 6 feed points, and wrote them to
``build/lke_top_ar/ir/bumps.csv``. The 144 VDD and 138 VSS feed points are the
power sources of the sign-off configuration of ``lke_top_ar``.

.. csv-table::
   :header: bump, net, x (um), y (um), feed points

   D00, VDD, 9.264, 11.520, 6
   D02, VDD, 69.264, 11.520, 6
   D04, VDD, 129.264, 11.520, 6
   D11, VDD, 39.264, 41.520, 6
   D13, VDD, 99.264, 41.520, 6
   D20, VDD, 9.264, 71.520, 6
   D22, VDD, 69.264, 71.520, 6
   D24, VDD, 129.264, 71.520, 6
   D31, VDD, 39.264, 101.520, 6
   D33, VDD, 99.264, 101.520, 6
   D35, VDD, 159.264, 101.520, 6
   D37, VDD, 219.264, 101.520, 6
   D40, VDD, 9.264, 131.520, 6
   D42, VDD, 69.264, 131.520, 6
   D44, VDD, 129.264, 131.520, 6
   D46, VDD, 189.264, 131.520, 6
   D51, VDD, 39.264, 161.520, 6
   D53, VDD, 99.264, 161.520, 6
   D55, VDD, 159.264, 161.520, 6
   D57, VDD, 219.264, 161.520, 6
   D60, VDD, 9.264, 191.520, 6
   D62, VDD, 69.264, 191.520, 6
   D64, VDD, 129.264, 191.520, 6
   D66, VDD, 189.264, 191.520, 6
   S01, VSS, 39.264, 11.520, 6
   S03, VSS, 99.264, 11.520, 6
   S10, VSS, 9.264, 41.520, 6
   S12, VSS, 69.264, 41.520, 6
   S14, VSS, 129.264, 41.520, 6
   S21, VSS, 39.264, 71.520, 6
   S23, VSS, 99.264, 71.520, 6
   S30, VSS, 9.264, 101.520, 6
   S32, VSS, 69.264, 101.520, 6
   S34, VSS, 129.264, 101.520, 6
   S36, VSS, 189.264, 101.520, 6
   S41, VSS, 39.264, 131.520, 6
   S43, VSS, 99.264, 131.520, 6
   S45, VSS, 159.264, 131.520, 6
   S47, VSS, 219.264, 131.520, 6
   S50, VSS, 9.264, 161.520, 6
   S52, VSS, 69.264, 161.520, 6
   S54, VSS, 129.264, 161.520, 6
   S56, VSS, 189.264, 161.520, 6
   S61, VSS, 39.264, 191.520, 6
   S63, VSS, 99.264, 191.520, 6
   S65, VSS, 159.264, 191.520, 6
   S67, VSS, 219.264, 191.520, 6

Sign-off's drop check of ``lke_top_ar`` reads 0.92% on VDD, at ``u_bank3``
(67.032, 43.200) um, and 0.86% on VSS, at ``u_bank6`` (163.224, 159.836) um,
against 1.03% and 0.89% in release 3.1. The bank's own check reads 0.13% on
VDD, at an SRAM clock buffer (10.287, 83.970) um beside the north-west SRAM,
and 0.12% on VSS, at that SRAM (4.720, 68.784) um, against its 0.6%. With the
bumps on coarser arrays (``make lke_top_ar-ir-margin``):

===================  ================  ================  ============================
Bump pitch           VDD               VSS               Release 3.1 (VDD, VSS)
===================  ================  ================  ============================
30 um (sign-off)     0.92%             0.86%             1.03%, 0.89%
40 um                1.56%             1.56%             1.28%, 1.24%
50 um                1.76%             2.53% (fails)     1.68%, 2.59% (fails)
===================  ================  ================  ============================

The spare plan keeps release 3.1's reach. The bank has 11 clusters instead of
9. With 9 the first layout left a register 20.47 um from its spare inverter,
and with 10 the layout of the injection mends left one 21.06 um from its
inverter around the macros, since a cluster's row puts its end cells up to
3.7 um beyond the centre that placement measures to. With 11 the farthest
register is 17.17 um away (a copy of the tree at the injection mends). The top has 17 clusters,
release 3.1's 18 scaled by the spine band's length (228.528 / 250.344) and
rounded up, and
its farthest register is 36.67 um away (``make checks``).

Row fill of release 5.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 5.0's placement blockages kept the spilled cells out of the plain
channels, but they kept the fill cells out too, so the channels' rows held
their taps alone: 38 empty sites in each of the 1,600 rows between the taps,
60,800 sites in all. Release 5.1 (``lke_top_ar_eco``) fills them on release
5.0's final database. Its fill stage deletes the five channel blockages, fills
every free site with the cells that the route and ECO stages use and checks the
placement, and changes nothing else: no cell moves and no wire is touched.

================================  ===========  ===========  =====================
Channel                           Rows         Taps         Fill cells added
================================  ===========  ===========  =====================
c0-c1, x 42.174 to 44.226 um      640          1,280        12,160
c1-c2, x 87.534 to 89.586 um      640          1,280        12,160
c3-c4, x 184.302 to 186.354 um    320          640          6,080
================================  ===========  ===========  =====================

The taps are those of the channels' rows, two to a row. The plan counted 16,
16 and 8 more, which stand where each channel meets the spine band and were
never under a blockage. Each cell added is a ``FILLER_ASAP7_75t_R`` of two
sites, 19 to a row. A fill
cell draws metal only in its M1 rails, which lie on the followpins, and the
routed top has no signal shape on M1 or M2 in the channels (the stage counts
them and stops on any), so the wiring stays as it was.

.. image:: images/lke_top_ar_eco_channel.png
   :alt: The channel between u_bank1 and u_bank3 where it meets the spine band, with only its taps in release 5.0 (left) and filled in release 5.1 (right)

The picture shows the channel between ``u_bank1`` and ``u_bank3`` where it
meets the spine band, with the cells and their M1 rails only: release 5.0 on
the left, with the taps at both ends of each row, and release 5.1 on the right
(``make doc/images/lke_top_ar_eco_channel.png``).

A later change that places or moves cells on release 5.1's database must keep
them out of the channels again. It removes the fill cells, calls
``draw_channel_blockages`` of ``flow/lke_top_ar_eco/channels.tcl``, which draws
the blockages that the floorplan drew by the same rule, and fills again after
its last placement, as the fill stage does.

Large table, first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The large-table top ``lke_top_2k`` keeps release 5.0's five columns, bank
table, channels, spine band and pin sides around a bank of 82.944 by 86.40 um,
so its box is 438.048 by 203.04 um and its notch 170.208 by 86.40 um (16.5% of
the box). The specification's section "Large-table derivative" gives both
outlines beside release 5.0's. The rows of the five plain channels are
filled in the top's own flow, after its ECO stage, by release 5.1's fill stage.

The large top also places each bank's request trunk register at the bank's
``req_*`` pins, one flop at each pin, with the register's clock gate at the
middle of its flops. Left to timing-driven placement, bank 0's request register
stood next to the hub, 150 um east of its pins, and the top's share of those
paths took up to 405.1 ps of the bank's 300 ps input budget. At the pins the
worst request input takes 181.0 ps (``u_bank1``, ``req_ctx[3]``) and the worst
input of any kind 240.8 ps (``u_bank7``, ``inject_parity``), from ``make
checks-top-lke_top_2k`` on the work build at commit 00adcf9. The launch
register in the hub has the next whole cycle to reach the trunk.

The bump map is derived again over the wider L (``make lke_top_2k-ir``): 87
bumps at a pitch of 30 um, 15 columns by 7 rows, with the sign-off drop check
fed from their strap crossings. The early drop on the placed top and the
sign-off drop on the routed top:

================================  ===============================  =================================
Figure                            VDD                              VSS
================================  ===============================  =================================
early drop, placed top            1.06% (7.41 mV), in the spine    1.11% (7.80 mV), in the response
                                  at x 224.7 um                    gather at x 273.3 um
sign-off drop, routed top         0.683% at ``u_bank1``            0.685% at ``u_bank3``
sign-off drop, bumps at 40 um     1.06%                            1.03%
sign-off drop, bumps at 50 um     1.11%                            2.13%
================================  ===============================  =================================

Every figure stays within the top's 2.4%.

The large-table bank's M5 strap pairs stand 5.952 um apart, twice release
5.0's pitch, from the offset of 2.828 um: 14 pairs, none across the pin edge of
an SRAM in R0. At release 5.0's pitch its channels and south rows overflowed
under the straps and their via stacks. With half the straps the bank's own
drop is 0.195% (VDD) and 0.248% (VSS) of its 0.6%, and the routed top's is
1.00% and 0.95% of its 2.4% (``make signoff-6.0``, work build at commit
6c71c4a). With bumps at 40 um the top reads 1.36% and 1.35%; at 50 um VSS
reads 2.49%, over the 2.4% that the bump map of 30 um keeps.
