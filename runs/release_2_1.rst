Release 2.1 from a clean checkout
=================================

Commit 8a42c7e was cloned into an empty folder with an empty build folder and
built with ``make signoff`` at 8 threads on cores 0 to 7: release 2.0's bank and
top from the RTL, release 2.1's changes on their final databases, the sign-off
of all four, and the own checks on both releases. Then ``signoff run
--release`` ran for the two changed levels, ``make lke_bank_eco-paths
lke_top_eco-paths lke_top_eco-crossings lke_top-crossings``, and ``make
handoff``. The commits after 8a42c7e change documents, run records and the
freed net's row of the specification only.

A first clean run, of commit ad99c0e, stopped at the top's sign-off of release
2.0: its faults check failed two entries because their checks read the hand-off,
which ``make signoff`` builds only afterwards.

.. code-block:: text

   error gds_bank_turned: the command fails without the fault: make[1]: *** [handoff.mk:229: check-gds-blocks] Error 1
   error release_view_cut: the command fails without the fault: compare-releases: FAIL, no report written

The GDS fault now runs the same check on the levels' own layouts, and the
comparison fault compares release 2.1's hand-off with 2.0's with ``--release``
only (commit 8a42c7e). That run was stopped at that point and the clean run
below started again from a new clone.

=============================================  =========  ===========================================
Step                                           Time       Result
=============================================  =========  ===========================================
bank layout, RTL to GDS and views              28 s       done
top layout, RTL to GDS                         46 s       done
bank sign-off (release 2.0)                    327 s      SIGNOFF PASS, 30 passed
top sign-off (release 2.0)                     695 s      SIGNOFF PASS, 31 passed
release 2.1 bank change, to GDS and views      23 s       6 spares, 15 nets, one of them freed
release 2.1 top change, to GDS                 35 s       9 spares, 31 nets
release 2.1 bank sign-off                      385 s      SIGNOFF PASS, 30 passed
release 2.1 top sign-off                       708 s      SIGNOFF PASS, 31 passed
own checks of release 2.0 (``make checks``)    52 s       every one passed
own checks of release 2.1 (``make              54 s       every one passed
checks-2.1``)
``make signoff`` in all                        2,353 s    10 passed, 0 failed
release 2.1 bank, release bars                 306 s      SIGNOFF PASS, 30 passed, nothing open
release 2.1 top, release bars                  697 s      SIGNOFF PASS, 31 passed, nothing open
paths and crossings                            9 s        tables below; crossings of both tops
``make handoff``, after a fast-forward to      210 s      check-views and check-gds-blocks passed on
de046dd (documents only)                                  both hand-offs, both GDS verdicts PASS,
                                                          manifest written
=============================================  =========  ===========================================

.. code-block:: text

   SIGNOFF PASS lke_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lke_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lke_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lke_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   release lke_bank_eco: rc=0 after 306 s: SIGNOFF PASS lke_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release lke_top_eco: rc=0 after 697 s: SIGNOFF PASS lke_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The change stages gave the same spares, nets and DEF as on the work build (the
final DEF files of both changed levels are equal byte for byte), and sign-off's
``record`` check passed at all four levels against ``runs/signoff.csv``:

.. code-block:: text

   lke_bank_eco  setup +43.5 ps  hold +13.0 ps  drop 0.36%  nets rerouted 15  cells added, removed, moved, resized 0
   lke_top_eco   setup +18.7 ps  hold +10.9 ps  drop 1.75%  nets rerouted 31  cells added, removed, moved, resized 0
   flat 2.1      setup +14.3 ps (SS, acq0_req_data[29] to its port buffer)  hold +12.0 ps (FF, a port buffer shift)
   budgets 2.1   inputs 35.8 to 281.8 ps, outputs 1.5 to 218.8 ps, every copy, both modes
   scan 2.1      bank 454 to 457, clk 1,071 to 1,074, axi_clk 81 flops, every chain shifted end to end
   cells 2.1     77,998 functional (57 used spares among them), 1,653 free spare and tie cells
   clock 2.1     clk registers at ports within 15.3 ps of the mean at SS, 6.0 ps at FF

Against release 2.0 (``runs/release_2.rst``), both levels' worst setup and
hold paths are the same paths and none passes a changed net: bank +43.8 to
+43.5 ps and +13.2 to +13.0 ps, top +18.4 to +18.7 ps and +11.5 to +10.9 ps.
Flat timing moved from +13.7 to +14.3 ps of setup and kept +12.0 ps of hold.
The changed paths (``make lke_bank_eco-paths lke_top_eco-paths``):

.. code-block:: text

   net                              setup_start_ps  setup_final_ps  hold_start_ps  hold_final_ps
   _03036_ (freed)                  180.1           169.6           110.9          115.4
   _04418_ (old hold)               117.6           33.8            61.8           74.6
   eco_period_hold_n                                60.9                           104.7
   eco_period_prescale_high_n                       418.3                          28.8
   _01756_ (chain link)             177.1           88.5            14.7           23.7
   net6496 (rdata_q[0] old state)   169.7           136.7           59.8           73.3
   net6497 (rdata_q[1] old state)   265.7           214.2           60.4           72.5
   eco_id_not_loading                               1261.5                         63.0

   crossing SS setup from clk to axi_clk: +136.7 ps (release 2.0: +169.7 ps), u_core_reset.reset_register_n -> u_axi_slave.rdata_q[0]
   crossing SS setup from axi_clk to clk: +133.2 ps (release 2.0: +139.7 ps), u_axi_slave.inject_bank[0] -> u_core_registers.bank_inject_parity[3]
   crossing FF hold from clk to axi_clk: +54.8 ps (release 2.0: +54.8 ps)
   crossing FF hold from axi_clk to clk: +81.8 ps (release 2.0: +81.8 ps)

The path from ``axi_clk`` to ``clk`` that lost 6.5 ps passes no changed net.
Coupling to the change's new wires in the spine is the likely cause; it was not
examined.

From ``build/handoff/changes.txt``:

.. code-block:: text

   abstract: 375 pins in 2.0, 375 in 2.1, 0 added, 0 removed, 0 with other shapes, layers, direction or use
   obstructions: 0 of 30 layers changed
   SS           688       688     0       0     688        88   +27.80  axi_clk -> axi_clk minimum_period, fall_constraint
   SS  +26.33 ps    -0.01 ps  axi_clk -> s_axi_rvalid rising_edge
   GDS verdict of lke_top: PASS, 13 of 52 layers differ, every one metal or via (M1 19/0 M2 20/0 V1 21/0 V2 25/0 M3 30/0 V3 35/0 M4 40/0 V4 45/0 M5 50/0 V5 55/0 M6 60/0 V6 65/0 M7 70/0)
   GDS verdict of lke_bank: PASS, 9 of 32 layers differ, every one metal or via (M1 19/0 M2 20/0 V1 21/0 V2 25/0 M3 30/0 V3 35/0 M4 40/0 V4 45/0 M5 50/0)
   largest difference -2.6 ps at acq0_rsp_data[7], tolerance 5 ps   (check-views)

Not run in this run: ``make release-1.1`` (release 1.1's hand-off, which only
release 2.0's comparison reads, so ``make handoff-2.0`` wrote no changes.txt
and said so), ``signoff run --release`` at release 2.0's levels, and
``make lke_top-ir-margin``.
