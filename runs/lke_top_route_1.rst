lke_top, routing and GDS
========================

These runs took the top from the clock tree to a routed layout on M2 to M7 and a GDS with the eight
banks merged. Each was judged at global route before detailed routing went ahead.

Run 1 stopped in the repair after global route. The layout tool's repair buffered nets against
crosstalk on wires over the banks, which no limit asks for, and overfilled the rows:

.. code-block:: text

   [WARNING RSZ-9906] The changed cells are left to detailed_placement: Utilization greater than 100%, impossible to legalize: 11125 sites short.
   [INFO RSZ-9972] Found 4393 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 46839 buffers in 31766 nets.

Setup went from -263.9 ps to -10.8 ns, and the run was stopped. The clock tree stage now turns those
repairs off through the tool's own settings, which the later stages keep.

Run 2 routed with the hub's registers still held to a region from the middle of c1 to the middle of
c3. Global routing left 5,110 gcell edges over their adjusted capacity, nearly all at the region's
east edge (x = 170 to 190 um), and setup was -365.6 ps before repair and -214.2 ps after it. The
worst paths started at scoreboard registers whose outputs ran 52 fF of detoured wire with 680 ps of
slew. Detailed routing took 633 s and left 21 violations. Twenty of them were shorts and spacing on
M2, M4 and M6 at x = 176.3 to 177.1 um, against the region's edge at 177.66 um, so extraction
refused the layout (RCX-0577). The last was a VSS pin on M8 that pdngen drew along the whole south
edge, across the notch where the strap stops.

Four placements were then compared at global route, each after repair:

==================================  ============  ==============  ===================
Hub placement                       Setup WNS     Setup TNS       Edges over capacity
==================================  ============  ==============  ===================
c1 middle to c3 middle (run 2)      -214.2 ps     -73,418 ps      5,110
c1 middle to c4 middle              -13.0 ps      -361 ps         4,241
c1 west edge to c4 middle           -32.0 ps      -657 ps         not read
routability-driven, density 0.5     -125.9 ps     -17,841 ps      6,915
no hub region                       +3.1 ps       0               4
==================================  ============  ==============  ===================

Each region piled its cells against its own edges. Without a region the placement also met by more
(+64.6 ps against +42.3 ps), so the hub is left to timing-driven placement and only the AXI4-Lite
slave keeps its region at the west end. The M8 straps are now offset 0.3 um from the die's edge, so no
strap lies on the south edge (the lowest is centred 3.3 um above it).

Run 3 routed clean in 2.3 s of detailed routing, with 135,521 um of wire. The first sign-off found
the four mirrored banks misplaced in the GDS. The GDS merge reads the bank's abstract, whose cell
KLayout leaves empty, and then puts a mirrored instance's origin at the DEF location. Bank 7
overlapped bank 6, which gave the FEOL markers of that run. The merge now moves such an instance by
its outline's corner. The bank's own GDS came out byte for byte the same. The repair had also taken
out the buffers of four ports (``acq1_req_data[0]``, ``axi_rst_n``, ``rel1_req_data[14]`` and
``[23]``), and the tool's settings now keep every port buffer.

=============================  ==============  ==============  ==============
Figure                         Run 2           Run 3           Run 3, ports
=============================  ==============  ==============  ==============
Setup WNS at SS, global route  -214.2 ps       +11.6 ps        not recorded
Router violations              21              0               0
Setup WNS at SS, extracted     not extracted   +27.3 ps        +11.5 ps
Hold WNS at FF, extracted      not extracted   +0.8 ps         +2.0 ps
Wire length                    not read        135,521 um      not read
=============================  ==============  ==============  ==============

Hold at FF ends only 1 to 2 ps above zero on extracted wires, although repair aims for 10 ps at global
route. Flat timing across both levels was not run.
