lke_bank, routing
=================

These runs took the bank from the clock tree to a routed layout on M2 to M5 (M1 for pin access),
with the global-route layer adjustments of 0.5 on M2 and 0.25 on M3 to M5. Global routing passed in
every run with one gcell edge one track over its adjusted capacity and none over the real one.
Timing at global route, after repair, was +23.5 ps of setup at SS and +9.9 ps of hold at FF, so
detailed routing went ahead.

The first detailed route stopped before routing any net, because 682 pins of the four SRAMs had no
access point:

.. code-block:: text

   [ERROR DRT-0073] No access point for gen_way\[0\].u_sram.u_macro/rdata_out[0] (fakeregfile_128x64).
   682 pins have none ... 682 pins of blocks lie on no track of their layer

The floorplan put the SRAMs at exact places, 50.370 and 16.770 um, so the pins' centres (0.060 um
above the SRAM's edge) fell between the M4 tracks (0.012 um plus multiples of 0.048 um). The floorplan
now moves each SRAM down to a multiple of 0.048 um (50.352 and 16.752 um). Moving it up, as the
placer offers, pushed the top SRAMs 0.03 um out of the core.

The second route ended with 272 violations after eight rounds, all on M4 along the SRAMs' pin edges:
117 metal spacing, 66 shorts, 35 end-of-line keep-out, 28 end-of-line spacing and 26 corner spacing.
The SRAM's LEF closes M4 only from 0.1 um inside its edge, while its supply bars start at 0.048 um,
and the router ran wires through that sliver, against both the pins and the bars. An M4 obstruction
now covers each SRAM from 0.048 um inside its edges.

The third route left three violations on one net, ``rdata_out[0]`` of ``gen_way[3]``. The router
reached that pin by a via from M5, whose M4 enclosure touched the SRAM's VSS bar that starts
0.024 um beyond the pin. Routing the SRAM nets first did not change it. An M5 obstruction over
each SRAM's pin column now leaves only the pin's own M4 track, and the route closed.

The fill step then stopped on ``DPL-0050 No fillers found for LVTN``: fillers of all three
threshold voltages are now given.

==========================  ==========  ==========  ==========  ==========
Figure                      Run 1       Run 2       Run 3       Run 4
==========================  ==========  ==========  ==========  ==========
Router violations           no route    272         3           0
Antenna violations          not run     0           0           0
Setup WNS at SS, extracted  not run     not run     +53.4 ps    +61.5 ps
Hold WNS at FF, extracted   not run     not run     +8.8 ps     +9.0 ps
==========================  ==========  ==========  ==========  ==========

The RTL then grew to 5,889 cells and 1,822 registers. On it the hold margin of repair went from 6 to
10 ps, so that the bank keeps the 4 to 6 ps that flat timing loses, and the layout routed clean with
+41.9 ps of setup at SS and +9.0 ps of hold at FF on extracted wires, with 904 hold buffers.
