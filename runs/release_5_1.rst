Release 5.1 clean run
=====================

Commit e817fbc was cloned into an empty folder with an empty build folder and
the locked limits beside it, and built with ``make signoff`` at 8 threads on
cores 0 to 7: both banks and the four tops from the RTL, release 5.1's top from
release 5.0's, the sign-off of ``lke_bank_lp``, ``lke_top_lp``, ``lke_top_l6``,
``lke_bank_ar`` and ``lke_top_ar_eco``, and the own checks of every level
signed off. ``make signoff-5.0``, ``make handoff``, the reuse comparison and
``signoff run --release`` for ``lke_bank_ar`` and ``lke_top_ar_eco`` followed
on the built tree. Other runs shared cores 8 to 14 part of the time.

=============================================  =========  ===========================================
Step                                           Time       Result
=============================================  =========  ===========================================
release 3.1's bank, RTL to GDS and views       55 s       done
release 3.1's top, RTL to GDS                  84 s       done
release 4.0's top, RTL to GDS                  87 s       done
area-recovered bank, RTL to GDS and views      49 s       done
area-recovered top, RTL to GDS                 73 s       done
filled top, from the area-recovered top        19 s       done, 30,400 fill cells
``lke_bank_lp`` sign-off                       389 s      SIGNOFF PASS, 30 passed
``lke_top_lp`` sign-off                        800 s      SIGNOFF PASS, 31 passed
``lke_top_l6`` sign-off                        835 s      SIGNOFF PASS, 31 passed
``lke_bank_ar`` sign-off                       386 s      SIGNOFF PASS, 30 passed
``lke_top_ar_eco`` sign-off                    932 s      SIGNOFF PASS, 32 passed (frozen 8 of 8,
                                                          goals 9 of 9, faults 15 of 15, record
                                                          21 of 21)
own checks (``make checks``)                   284 s      every one passed, both banks and three tops
``make signoff`` in all                        3,993 s    12 passed, 0 failed
``make signoff-5.0``, first                    1,294 s    ``lke_bank_ar`` SIGNOFF PASS, ``lke_top_ar``
                                                          SIGNOFF FAIL on faults: the disk filled
                                                          while sign-off copied the project
``make handoff``, first                        90 s       failed: release 5.0's hand-off not built
``make check-reuse``                           103 s      PASS for the bank and the five-column top
``make signoff-5.0``, after the fast-forward   1,366 s    ``lke_bank_ar`` and ``lke_top_ar``
                                                          SIGNOFF PASS; own checks of the top fail on
                                                          the row fill alone
``make handoff``, after the fast-forward       236 s      four hand-offs, every check passed
``lke_bank_ar``, release bars, first           362 s      SIGNOFF FAIL on faults (disk full)
``lke_bank_ar``, release bars                  566 s      SIGNOFF PASS, 30 passed, nothing open,
                                                          faults 9 of 9
``lke_top_ar_eco``, release bars               1,146 s    SIGNOFF PASS, 32 passed, nothing open,
                                                          faults 37 of 37
=============================================  =========  ===========================================

.. code-block:: text

   SIGNOFF PASS lke_bank_ar: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lke_bank_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lke_top_ar_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS lke_top_l6: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lke_top_lp: 31 passed; not applicable: frozen, antenna, rebuilt
   make signoff: rc=0 after 3993 s: 12 passed, 0 failed

The six layouts of the clone are byte-equal to the work build's (netlist,
DEF, GDS, SPEF and synthesized netlist), and those of releases 3.1, 4.0 and
5.0 to release 5.0's clean run, which was still on the disk, so none of them
runs the fill step or changed. ``make check-reuse`` compared release 3.1's
bank and top with release 3.1's own clean run and passed.

Release 5.0's own sign-off
--------------------------

The first ``make signoff-5.0`` ran out of disk: sign-off copies the project
for each fault entry, the clone's build and two earlier clean runs' builds
shared the disk, and eight of the top's 14 fault entries stopped with ``No
space left on device``. The release run of ``lke_bank_ar`` that followed
failed in the same way on eight of its nine, and the release run of
``lke_top_ar_eco`` was stopped. Release 5.0's clean-run build was deleted
(after the comparison above), which left 35 GB free, and the runs were
repeated. In the second, both levels gave SIGNOFF PASS, and the own
checks of the top failed on the one check that must fail there::

   SIGNOFF PASS lke_top_ar: 31 passed; not applicable: frozen, antenna, rebuilt
   FAIL  every site of the 2372 rows is covered (1600 empty runs, 60800 sites)
   -- own checks of the top FAILED in 87 s

Hand-offs
---------

The first ``make handoff`` built release 3.1's and 4.0's hand-offs and every
file of release 5.1's, then stopped: release 5.0's hand-off did not exist. The
rule that names ``make signoff-5.0`` for a missing report had been placed
between ``handoff-5.0:`` and its recipe, which it took over, so the target
built nothing; the work build had release 5.0's hand-off from before and had
not shown it. Commit 7173a60 moved the rule, the clone was fast-forwarded to
it (no stage input changed), and ``make handoff`` built all four hand-offs.
Release 5.1's ``changes.txt`` compares it with release 5.0's and passed::

   pass  BLOCKAGES: every one of the 5 removed is a placement blockage, a channel
   pass  COMPONENTS: 30400 added, every one a fill master inside a channel
   pass  layers: 52 compared, 14 differ, 13 fill layers and the placement blockages, no shape removed from any other, no XOR outside the channels, and the added shapes are those of the added fill cells
   compare-fill: PASS

The four hand-offs are equal to the work build's but for run times in
``changes.txt`` and the manifests, and release 3.1's ``changes.txt``, which
the clone leaves out without ``make release-3.0``.

Release bars
------------

After the fast-forward, ``signoff run --release`` held both levels of
release 5.1 to the release bars. Every fault entry, the release entries
included, failed its check with the expected line, among them
``row_fill_dropped`` and the hand-off entries of ``lke_top_ar_eco``, which
read release 5.1's and 5.0's hand-offs:

.. code-block:: text

   release lke_bank_ar: rc=0 after 566 s: SIGNOFF PASS lke_bank_ar: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       37 of 37 items passed, 473 s
   release lke_top_ar_eco: rc=0 after 1146 s: SIGNOFF PASS lke_top_ar_eco: 32 passed; not applicable: antenna, rebuilt

CI (``.ci/run`` in a fresh clone of 7173a60 with an empty HOME, cores 8 to 14)
passed 28 of 28 steps in 595 s.

Not run
-------

``make power-light``, ``make lke_top_ar_eco-ir-margin``, the crossings and
the path classes were run on the work build only (run record "Release 5.1 row
fill"), where the layouts are the same. ``make release-1.1``, ``release-2.1``,
``release-3.0`` and ``release-3.1`` were not run this time, and
``signoff run --release`` of ``lke_bank_lp``, ``lke_top_lp``, ``lke_top_l6``
and ``lke_top_ar`` neither, since their layouts equal their releases'.
