Top-level floorplan and power grid
==================================

The top level ``lke_top`` is an L. Its bounding box holds five bank columns
(c0 to c4, west to east) in two rows with the spine band between them, and the
action unit's notch takes the south row of c3 and c4. The outline follows from
the bank's abstract, so the figures below hold for the bank of 44.28 by 86.40 um
and move with it. The floorplan script (``flow/lke_top/floorplan.tcl``) derives
every coordinate from the bank's size.

Outline
-------

=======================  ================================================
item                     value (um)
=======================  ================================================
bounding box             0, 0 to 250.344, 203.040
notch                    155.520, 0 to 250.344, 86.400 (16.1% of the box)
spine band               y from 86.400 to 116.640
rows                     one row short of the notch and 0.432 west of it
channels                 6.264, and 10.152 between c2 and c3
=======================  ================================================

Column origins stay on a 0.432 um grid, the common step of the site and the M3
and M5 tracks, so that every bank and its mirror land on track. The channel
between c2 and c3 is wider, because the acquire and release pins and their
repeaters stand in it. Every routing layer carries an obstruction over the notch,
and the die itself is the L polygon, so the notch holds no cell, wire or pin.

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

================================================  ======  ================================
ports                                             edge    span (um)
================================================  ======  ================================
``acq0_*``, ``acq1_*``                            north   x from 145.881 to 153.804
``rel0_*``, ``rel1_*``                            south   x from 145.881 to 153.804
``s_axi_*``, clocks, resets, ``scan_*``           west    y from 87.564 to 115.600
================================================  ======  ================================

No pin stands on the notch edges. Signals and clocks route on M2 to M7.

Placement regions
-----------------

Only the AXI4-Lite slave and its reset synchronizer are held to a region, at the
west end of the spine (c0). The hub (port buffers, scoreboard, crossbar, response
gather, trunk return registers and counters) is left to timing-driven placement,
which puts it in the spine around c2. A hub region from the middle of c1 to the
middle of c3 was tried and dropped, because its cells piled against the region's
edges and left route violations there (see the routing record of the top).

Power grid
----------

=====  ===========  ============  ================================
layer  width (um)   pitch (um)    role
=====  ===========  ============  ================================
M1/M2  0.018        row           cell rails
M5     0.12         5.4           spine and channel straps
M6     0.288        2.7           crosses the banks' M5 straps
M7     0.544        5.4           joins M6 to the mesh
M8     2.0          6.0           power-only mesh
M9     2.0          6.0           power-only mesh, bump landing
=====  ===========  ============  ================================

The vias from M6 to M7 and from M8 to M9 have an explicit cut pitch (0.078 and
0.114 um), because the default via arrays break the kit's via spacing there.

Bump map
--------

The bumps are 16 um pads on a 30 um square array, power and ground alternating
like a chess board, so each rail has a bump every 42.4 um on the diagonals. One
row runs along the middle of the spine band to feed the spine over the notch, and
no bump lies over the notch. A bump feeds its net where that net's M8 and M9
straps cross under the pad. ``make lke_top-ir`` writes the same list as
``build/lke_top/ir/bumps.csv`` and the feed points as
``build/lke_top/ir/sources.toml``, in the form of the sign-off configuration's
power sources. The table below was produced by that target.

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
21.1 mW for each bank and 41.3 mW for the spine, 210 mW in all. The spine's share
is spread over the placed cells by area, and the drop is solved at the typical
supply of 0.7 V with the kit's sheet and via resistances (M8 and M9 taking M7's,
because the kit gives them none). The top's share of the limit is 2.2%. These
figures rest on the estimate, not on the workload's power.

===========  =======  ==============  ==============
bump pitch   bumps    VDD drop        VSS drop
===========  =======  ==============  ==============
50 um        13       2.44%           3.10%
40 um        26       1.44%           1.74%
30 um        47       1.12%           1.58%
===========  =======  ==============  ==============

The 30 um array is kept. Its worst point lies in the channel between c2 and the
notch, next to the rows that no bump can stand over.

The latest run of ``make lke_top-ir`` on the routed top read 1.88% on VDD and
1.80% on VSS with this estimate. Sign-off's drop check, with each bank counted at
its own workload power of 38.3 mW (314 mW in all, 6.2 W/mm2 over the L), reads
5.9% on VDD and 5.7% on VSS, so the grid and the bump map do not yet meet the
top's share at the measured power. The item stands open in the list of misses.
