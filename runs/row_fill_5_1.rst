Release 5.1 row fill
====================

Release 5.1 is release 5.0's routed top with the rows of its plain channels
filled. The level ``lke_top_ar_eco`` starts from ``build/lke_top_ar/final.odb``
(stage ``start``), fills the channels (stage ``fill``) and writes its final
layout (stage ``final``). Every run below was made on the work build at 8
threads, with release 5.0's bank and top as built by the head's scripts.

Fill stage
----------

The first fill run stopped at once on a script error (``odb::Rect_`` is no
command of the layout tool's Tcl), so the channel boxes became plain lists of
database units. The second run deleted the five channel blockages of the plan,
found no signal shape on M1 or M2 in them and filled every free site::

   fill: 169300 signal shapes on M1 or M2, 0 of them in the 5 channels
   fill: blockage (42.174, 0.000) to (44.226, 86.400) deleted
   fill: channel (42.174, 0.000) to (44.226, 86.400) holds 6080 fill cells
   fill: every site of 2372 rows is covered

Each channel row of 38 sites took 19 ``FILLER_ASAP7_75t_R`` cells, so the
five channels (320 rows each) took 30,400 cells. The stage and the final stage
took under half a minute together, including the GDS. The final stage's
netlist and SPEF are byte-equal to release 5.0's and its timing report reads
the same (setup +24.9 ps at SS, hold +11.8 ps at FF, as the stage estimates
them).

The stage's two guards were seen to stop it once each, on a scratch copy of
the start database with a changed copy of the script:

- With the channel boxes stretched 3 um into the spine band, the wire guard
  found 120 signal shapes on M1 and M2 (``_00646_ on M2 at (87.336, 88.866)``
  the first) and stopped with ``signal wires lie in the channels``.
- Without its fill command, the stage stopped with the runs of empty sites
  listed (``runs of sites are left empty``).

``draw_channel_blockages``, which a later change on release 5.1's database
must call after ``remove_fillers``, was run once in a scratch session on the
filled final database: it drew the five boxes that the fill stage had deleted,
to the nm (``blockage 42.174 0.000 44.226 86.400`` and the others), and
check_placement stayed clean.

Row-fill check
--------------

``scripts/check-row-fill`` on every routed level of the work build:

===========================  ============  ==========  ============
Level                        Rows          Empty runs  Empty sites
===========================  ============  ==========  ============
``lke_bank`` (3.1, 4.0)      312           0           0
``lke_bank_ar`` (5.0, 5.1)   316           0           0
``lke_top`` (3.1)            2,372         0           0
``lke_top_l6`` (4.0)         2,372         0           0
``lke_top_ar`` (5.0)         2,372         1,600       60,800
``lke_top_ar_eco`` (5.1)     2,372         0           0
===========================  ============  ==========  ============

Release 5.0's runs are the 640 rows of each channel between c0 and c1 and
between c1 and c2 and the 320 rows of the channel between c3 and c4, 38 sites
each (``empty  ROW_0_2 at y 0.000 um: 38 sites from x 42.174 to 44.226 um``).
The check's own test layouts (a gap inside a row, a site at a row's end, an
unplaced cell) fail as they should, and the good one passes.

First sign-off
--------------

The first sign-off of ``lke_top_ar_eco`` (with ``--record``) passed 30
checks, among them ``frozen`` (8 of 8, no change of ports, netlist, logic,
clock tree, placement, pins, pin order or outline) and ``goals`` (9 of 9:
cells added, moved, removed and resized 0, nets rerouted 0), and failed
``faults`` on two entries::

   error floorplan_chain_cut_top_ar_eco: the command fails without the fault

Both run the top floorplan check on the final layout, since the level has no
placement of its own, and the check counted the fill cells into the
utilization of the L less the banks (85.0% of 10,569 um2, against at most
60%). The check now leaves fill cells out, as a placement has none, and reads
21.4% on release 5.1's final layout and 21.5% on release 5.0's placement, as
before. ``--only faults`` then passed 15 of 15, among them the new
``row_fill_dropped``, which takes the fill stage out of the level and is
caught by the row-fill check with 1,600 empty runs.

Every figure of that report equals release 5.0's sign-off report but the
bench's run time, and the own checks (``make checks-top-lke_top_ar_eco``, 1.9
minutes) passed with tables equal to release 5.0's: flat timing, budgets,
clock tree, scan shift, SLVT, cells, scan chains, spares, bank abstract and
row fill. ``make lke_top_ar_eco-ir`` writes release 5.0's bump map,
``make lke_top_ar_eco-ir-margin`` reads 1.56/1.56% at 40 um and 1.76/2.53% at
50 um (VSS fails, as release 5.0's), ``make power-light-lke_top_ar_eco`` reads
136.52 mW (bank 16.42 mW), and the crossings and path classes equal release
5.0's line for line.

Sign-off with the record
------------------------

The full sign-off of ``lke_top_ar_eco`` with ``--record``, pinned to 8 cores
while CI took the other 7, gave SIGNOFF PASS with 31 checks passed in 14.3
minutes (antenna, rebuilt and record not applicable)::

   PASS  frozen       8 of 8 items passed, 86 s
   PASS  drc          3 of 3 items passed, 668 s
   SIGNOFF PASS lke_top_ar_eco: 31 passed; not applicable: antenna, rebuilt, record

The record's 19 figures are release 5.0's. The drc drew 97 of the die's 483
windows, as for release 5.0's top, and found no fault on them.

Hand-off
--------

The first ``make handoff`` with release 5.1 built every file and then failed
the comparison on the flat netlist, whose second line names the build folders
it was written from (``build/lke_top_ar/final.v`` against
``build/lke_top_ar_eco/final.v``). ``scripts/compare-fill`` now compares that
file without its ``//`` comment lines, and was seen to fail on a copy with one
cell of another master. The second run passed in 4.0 minutes, the comparison
taking about 3.2 minutes at 8 threads::

   pass  COMPONENTS: 30400 added, every one a fill master inside a channel
   pass  layers: 52 compared, 14 differ, 13 fill layers and the placement blockages, no shape removed from any other, no XOR outside the channels, and the added shapes are those of the added fill cells
   pass  lke_top_flat.v: equal but for its // comment lines (2664930 and 2664934 bytes)
   compare-fill: PASS

The pins, outline and 688 port arcs of the top at each corner and the power
and drop figures of both reports read the same, and ``check-same-bank`` found
the bank folder equal to release 5.0's.

CI
--

``.ci/run`` in a fresh clone of 52af456 with an empty HOME passed 28 of 28
steps in 682 s, among them the row-fill check's test layouts and the reading
of the filled top's configuration.
