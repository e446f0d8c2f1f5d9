Release 1.1 from a clean checkout
=================================

Commit 8665cc5 was cloned into an empty folder with an empty build folder, and
these ran one after another on 8 threads (cores 0 to 7): ``make signoff``,
``make handoff``, ``make lke_top_eco-picture``, ``make lke_top-ir-margin`` and
``signoff run --release`` at each level. CI ran at the same time on the other
cores, in a fresh clone of the same commit with an empty HOME.

First attempt
-------------

The first clean run, of commit d014223, stopped at the ECO's sign-off:

.. code-block:: text

   == ECO top sign-off: level lke_top_eco
   ERROR size         0 of 1 items passed, 0 s
           error run: design: there is no file build/eco/design.json
   -- ECO top sign-off FAILED in 1 s

``make lke_top_eco`` had built the patched copy and its synthesis, but the
design description that the ECO's sign-off reads was written only by ``make
eco-tree``, which the work build had run by hand. Commit 8665cc5 makes the
ECO's top target write it too. Everything else of that run passed: the bank's
and release 1.0's sign-off, the own checks on both tops and the hand-off.

Sign-off
--------

``make signoff`` built the bank and release 1.0's top from the RTL to GDS (43 s
and 65 s), signed both off, ran the ECO on the routed top (36 s with the
patched copy and its synthesis), signed it off, and ran the own checks on both
tops, in 37 minutes:

.. code-block:: text

   SIGNOFF PASS lke_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lke_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lke_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   -- ECO top sign-off passed in 865 s
   -- own checks passed in 28 s
   -- ECO own checks passed in 33 s
   8 passed, 0 failed

The ECO's figures equal those that ``runs/signoff.csv`` holds from the work
build's run with ``--record``, and the record check passed. Release 1.0's
figures equal its release run's.

===============================  ==============  ==============
Figure                           Release 1.0     Release 1.1
===============================  ==============  ==============
setup, SS (sign-off)             +20.4 ps        +20.7 ps
hold, FF (sign-off)              +14.5 ps        +14.5 ps
flat setup, SS                   +14.5 ps        +14.6 ps
flat hold, FF                    +11.1 ps        +11.1 ps
budget shares, inputs            34.9..270.0 ps  34.9..270.4 ps
budget shares, outputs           2.0..144.6 ps   2.0..144.6 ps
``clk`` to ``axi_clk``, SS/FF    +154.0/+49.2    +155.8/+49.0
``axi_clk`` to ``clk``, SS/FF    +111.0/+73.1    +106.1/+55.8
clock skew at ports, SS          14.5 ps         14.4 ps
``axi_clk`` chain                79 flops        81 flops
cells in the final netlists      77,069          77,129
===============================  ==============  ==============

The paths between the clocks were read in a timing session of one corner on
each top's final database, with its extracted parasitics (the method of the
specification's Clock phase window). The new worst hold from ``axi_clk`` to
``clk`` is the ECO's path from ``counter_clear`` to ``counter_clear_pulse``. The
setup from ``axi_clk`` to ``clk`` lost 4.9 ps on release 1.0's path from
``inject_bank[0]`` to ``bank_inject_parity[5]``, whose neighbours were rerouted.

Hand-off
--------

``make handoff`` built release 1.0's hand-off in ``build/handoff-1.0/`` and then
release 1.1's in ``build/handoff/``:

.. code-block:: text

   SS: 610 arcs of 334 ports compared, table in build/handoff-work/check-views/ports_SS.tsv
   largest difference -2.5 ps at acq0_rsp_valid, tolerance 5 ps
   check-views: PASS
   check-gds-blocks: PASS
   check-unchanged: PASS

``changes.txt`` equals the one of the work build line for line: no pin,
outline or obstruction changed, two arcs were added for ``s_axi_wdata[3]``, and
the largest change of an existing arc is +8.9 ps at SS.

Release bars
------------

``signoff run --release`` at each level, after ``make lke_top-ir-margin``
(which ran on release 1.0's top, as before):

.. code-block:: text

   release lke_bank: rc=0 after 352 s: SIGNOFF PASS lke_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release lke_top: rc=0 after 786 s: SIGNOFF PASS lke_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release lke_top_eco: rc=0 after 784 s: SIGNOFF PASS lke_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Nothing was open at any level. CI in a fresh clone of 8665cc5 with an empty
HOME, at the same time on the other cores:

.. code-block:: text

   ci: rc=0 after 594 s: 13 passed, 0 failed
