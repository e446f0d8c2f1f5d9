Release 2.0 from a clean checkout
=================================

Commit ccc8add was cloned into an empty folder with an empty build folder and
built with ``make signoff`` at 8 threads on cores 0 to 7. ``make release-1.1``
ran beside it at 8 threads on cores 8 to 14, for the release 1.1 hand-off that
release 2.0's ``make handoff`` compares with. Then ``signoff run --release`` ran
for each level, ``make lke_top-ir-margin lke_top-crossings``, and ``make
handoff``. The commits after ccc8add change documents, run records and
pictures only.

=============================================  =========  ===========================================
Step                                           Time       Result
=============================================  =========  ===========================================
bank layout, RTL to GDS and views              32 s       done
top layout, RTL to GDS                         51 s       done
bank sign-off                                  366 s      SIGNOFF PASS, 29 passed
top sign-off                                   750 s      SIGNOFF PASS, 30 passed
own checks (``make checks``)                   53 s       every one passed
``make signoff`` in all                        1,252 s    5 passed, 0 failed
bank release bars                              377 s      SIGNOFF PASS, 29 passed, nothing open
top release bars                               810 s      SIGNOFF PASS, 30 passed, nothing open
``make lke_top-ir-margin lke_top-crossings``   514 s      drop 2.18% and 2.11% with bumps at 40 um
                                                          (passes), 2.84% and 4.39% at 50 um (fails,
                                                          as in release 1.x); crossings below
``make release-1.1``, cores 8 to 14            about      six SIGNOFF PASS verdicts, hand-offs of 1.0
                                               75 min     and 1.1 built, target passed
``make handoff``                               39 s       check-views, check-gds-blocks and
                                                          compare-releases passed, manifest written
=============================================  =========  ===========================================

.. code-block:: text

   SIGNOFF PASS lke_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lke_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release lke_bank: rc=0 after 377 s: SIGNOFF PASS lke_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release lke_top: rc=0 after 810 s: SIGNOFF PASS lke_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of the sign-off reports, the own checks and the spares check
equals that of the work build on which the table of Release history, section
Release 2.0, and ``runs/signoff.csv`` were made (sign-off's ``record`` check
passed at both levels, 21 of 21 items at the top):

.. code-block:: text

   lke_bank  setup +43.8 ps  hold +13.2 ps  drop 0.36%  logic cells 5,892   port skew 11.1 ps  mutants 93%/95%
   lke_top   setup +18.4 ps  hold +11.5 ps  drop 1.75%  logic cells 10,432  port skew 10.4 ps  mutants 93%/100%
   flat      setup +13.7 ps (SS, acq0_req_data[29] to its port buffer)  hold +12.0 ps (FF, a port buffer shift)
   cells     77,941 functional, 1,710 spare and tie cells
   spares    bank 15.7 to 19.5 um (bound 20), top 33.7 to 36.4 um (bound 40)

What the worst paths are, and what limits them:

- Top setup, +18.4 ps: the acquire and release ports' input paths into the port
  buffers, as in release 1.0 (+20.4 ps there). The port buffer registers stand
  in the channel between c2 and c3 near the pins, and their clock arrives
  before the spine's mean.
- Bank setup, +43.8 ps: the 20-bit expiry counter (``period_count[1]`` to
  ``period_count[17]``), a 15-cell carry chain whose launch clock arrives 43 ps
  after its capture clock. Without the spares the bank keeps release 1.0's
  +51.8 ps (run record "Spare cells at both levels").
- Hold, +11.5 ps at the top and +13.2 ps in the bank at FF, on scan and port
  buffer paths.

Paths between the clocks (``make lke_top-crossings``, one corner a session):

.. code-block:: text

   crossing SS setup from clk to axi_clk: +169.7 ps, u_core_reset.reset_register_n$_DFF_P_/QN -> u_axi_slave.rdata_q[0]$_DFFE_PP_/D
   crossing SS setup from axi_clk to clk: +139.7 ps, u_axi_slave.inject_bank[0]$_DFFE_PP_/QN -> u_core_registers.bank_inject_parity[3]$_SDFF_PP0_/D
   crossing FF hold from clk to axi_clk: +54.8 ps, u_core_registers.u_stall_counter.count[16]$_SDFF_PP0_/QN -> u_axi_slave.rdata_q[16]$_DFFE_PP_/D
   crossing FF hold from axi_clk to clk: +81.8 ps, u_axi_slave.inject_bank[2]$_DFFE_PP_/QN -> u_core_registers.bank_inject_parity[2]$_SDFF_PP0_/D

The hand-off's ``check-views`` found the top's views within 2.6 ps of flat
timing on every port arc (``acq0_rsp_data[7]``, tolerance 5 ps), and
``changes.txt`` against the rebuilt release 1.1 equals that of the work build:

.. code-block:: text

   lke_top   abstract: 375 pins in 1.1, 375 in 2.0, 0 added, 0 removed, 0 with other shapes, layers, direction or use
             size: 250.344 by 203.04 um in 1.1, 250.344 by 203.04 um in 2.0, same; obstructions: 0 of 30 layers changed
             SS  688 arcs, 688 changed, largest +146.86 ps  axi_clk -> s_axi_rdata[7] rising_edge, cell_fall
   lke_bank  abstract: 93 pins in 1.1, 93 in 2.0, 0 added, 0 removed, 0 with other shapes, layers, direction or use
             size: 44.28 by 86.4 um in 1.1, 44.28 by 86.4 um in 2.0, same; obstructions: 0 of 11 layers changed
             SS  182 arcs, 182 changed, largest -101.38 ps  clk -> req_ctx[0] setup_rising

The wrapper that ran ``make release-1.1`` beside the sign-off was stopped by
hand once the sign-off had ended, so that the release bars could start without
waiting, and with it went the line that would have written the target's exit
status. The target's own log ends with its verdicts and ``release 1.1: signed
off again from 8665cc55b521d8876b6f5cd9daf5dc004ef47c87``, which it prints only
when every step has passed.

CI (``.ci/run`` in a fresh clone of 7063b47 with an empty HOME, cores 0 to 7)
passed 15 of 15 steps in 407 s:

.. code-block:: text

   -- top function passed in 216 s
   -- bank function passed in 52 s
   -- counter clear faults passed in 19 s
   -- top placement passed in 39 s
   -- spare cells passed in 4 s
   -- spare check tests passed in 3 s
   -- eco without patch passed in 0 s
   -- eco synthesis passed in 3 s
   15 passed, 0 failed

Not run here: an ECO with the spares, which is the next release's.
