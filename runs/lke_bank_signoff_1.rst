lke_bank, first sign-off
========================

The routed bank went through the whole sign-off three times: on the RTL of 5,419 cells, on the RTL of
5,889 cells with the hold margin of 10 ps, and on a later revision of the decide stage (5,897 cells).
Every check of the layout, timing and logic passed in each. What failed belongs to the testbench, and
in run 3 to the record of run 2.

=========================  ================  ================  ================
Figure                     Run 1             Run 2             Run 3
=========================  ================  ================  ================
Setup WNS at SS            +69.1 ps          +57.8 ps          +64.3 ps
Hold WNS at FF             +8.1 ps           +9.0 ps           +9.3 ps
Hold WNS at SS and TT      not recorded      +28.9, +18.9 ps   +29.8, +17.3 ps
Clock arrival SS, TT, FF   not recorded      274, 192, 145 ps  256, 179, 135 ps
Register skew              not recorded      21.2 ps           28.5 ps
Port register skew         passed            9.8 ps            19.1 ps
Clock slew at TT           passed            25.9 ps           26.9 ps
Cell area                  1,187 um2         1,297 um2         1,282 um2
Wire length                51,506 um         56,437 um         55,101 um
Power                      38.2 mW           not run           38.3 mW
Static drop                passed            not run           0.45% (3.2 mV)
Mutants caught             25 of 30          not run           23 of 30
=========================  ================  ================  ================

The port register skew limit is 45.5 ps (5% of the period) and the clock slew limit 60 ps.

In run 1 the gate-level simulation failed on the synthesized and the final netlist alike, from the
third random start and from all ones, at the first clock edge:

.. code-block:: text

   [0] %Error: lke_deferred_queue.sv:128: Assertion failed in lke_tb.dut.u_gather.deferred_queue[0].u_queue

That assertion belongs to the spine's deferred-grant queue. It is disabled only by the queue's own
reset register, which can start at 1, so it is judged in the random state before the first reset
edge. The same failure on the synthesized netlist shows that the layout plays no part. The mutants
check caught 25 of 30 mutants (83.3%, at least 85% needed), and ``record`` had no row yet.

In run 2 the testbench did not build (``tb/lke_ref_pkg.sv:326: syntax error``), so the bench,
coverage, mutants, gate-level simulation, power and drop could not run. The run wrote the first
rows of ``runs/signoff.csv``, without the bench's figures.

Run 3 failed the gate-level simulation in the same way and caught 23 of 30 mutants. Its record check
failed because the bench's figures have no row yet, and because the new RTL moved the wire length
by 2.4% (55,101 against 56,437 um). The next complete run needs ``--record``.
