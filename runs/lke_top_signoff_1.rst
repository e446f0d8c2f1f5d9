lke_top, first sign-off
=======================

The routed top went through the whole sign-off twice. Run 1 read the layout of the third routing run
(runs of the routing record). Run 2 read the layout that followed its fixes, and wrote the top's rows
of ``runs/signoff.csv`` with ``--record``.

Run 1 failed the layout checks in three places that the layout owns:

.. code-block:: text

   FAIL  lvs   fail gds/cells: 8 cells differ between the GDS and the database: u_bank1 (lke_bank) is not at its place in the GDS ...
   FAIL  drc   fail rule/GATE.S.3: 46768 of 'Min. horizontal spacing between GATE : 34nm' at (165.88, 120.83) in lke_top ...
   FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between: acq1_req_data[0], axi_rst_n, rel1_req_data[14], rel1_req_data[23]
   FAIL  sdc   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0.45] ns against the mean clock arrival at SS (min at most 0, max at least 0.9)

The GDS merge had put the four mirrored banks beside their places, and bank 7 lay over bank 6, which
gave all the FEOL markers. The merge now places such a block by its outline. The port buffers are
now kept by the layout tool's settings. The budget entry of the configuration gave the core scan
ports the 0.9 ns of the other west-edge ports, while the functional SDC gives them 0.45 ns, about
half a period. They now have an entry of their own with 0.45 ns in functional mode.

Run 2 passed drc (0 markers beyond a stock block's), lvs, routing, placement, grid, macros,
electrical, sdc, slack, clocks, crossings and power. It failed these:

====================  ==============================================================  ===============
Check                 Figure                                                          Owner
====================  ==============================================================  ===============
ir                    5.88% on VDD, 5.65% on VSS (at most 2.2%)                       layout
equiv, rtl (macros)   the 32 bank scan inputs that the layout chains                  configuration
rtl (registers)       ``u_scoreboard.occupancy[4:0]`` undecided                        synthesis
structure             30 unread ``s_axi_wdata`` bits                                  RTL
gatesim               responses with no request at cycle 1 from random starts          RTL and bench
levels                the bank's own run says FAIL                                    bank
====================  ==============================================================  ===============

The drop comes with each bank counted at its own run's 38.31 mW, 306 of the 314 mW. The flow's own
drop analysis on the same grid, feed points, resistances and bank power read 1.35% on VDD and 1.53%
on VSS, a quarter of sign-off's figure. The cause of that gap was not found in this run.

=========================  ================  ================
Figure                     Run 1             Run 2
=========================  ================  ================
Setup WNS, func SS         +25.3 ps          +22.2 ps
Setup WNS, func TT / FF    not recorded      +126.1 / +182.0 ps
Hold WNS, func FF          +0.3 ps           +1.0 ps
Hold WNS, func SS / TT     not recorded      +10.2 / +3.6 ps
Setup WNS, shift SS        not recorded      +7.64 ns
Clock latency, clk SS      not recorded      540 ps
Port register skew, clk    not recorded      15.3 ps (limit 45.5)
Clock slew at TT           not recorded      27.4 ps (limit 60)
Cell area                  2,105.5 um2       2,116.7 um2
Wire length                135,520 um        136,177 um
Power                      7.9 mW            314.3 mW
Static drop VDD            passed            5.88%
drc, lvs                   failed            passed
=========================  ================  ================

Run 1's power left out the banks, because the bank's report then held no power figure. Flat timing
across both levels was not run, and hold at FF keeps only 1 ps.
