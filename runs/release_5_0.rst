Release 5.0 clean run
=====================

Commit ebd7b84 was cloned into an empty folder with an empty build folder and
the locked limits beside it, and built with ``make signoff`` at 8 threads on
cores 0 to 7: both banks and the three tops from the RTL, the sign-off of
``lke_bank_lp``, ``lke_top_lp``, ``lke_top_l6``, ``lke_bank_ar`` and
``lke_top_ar``, and the own checks of every level. ``make handoff``, the reuse
comparison, ``signoff run --release`` for ``lke_bank_ar`` and ``lke_top_ar``
and ``make power-light`` followed on the built tree. Other runs shared cores 8
to 14 meanwhile, so the times are longer than on an idle machine.

=============================================  =========  ===========================================
Step                                           Time       Result
=============================================  =========  ===========================================
release 3.1's bank, RTL to GDS and views       91 s       done
release 3.1's top, RTL to GDS                  101 s      done
release 4.0's top, RTL to GDS                  90 s       done
area-recovered bank, RTL to GDS and views      52 s       done
area-recovered top, RTL to GDS                 81 s       done
``lke_bank_lp`` sign-off                       420 s      SIGNOFF PASS, 30 passed
``lke_top_lp`` sign-off                        894 s      SIGNOFF PASS, 31 passed
``lke_top_l6`` sign-off                        944 s      SIGNOFF PASS, 31 passed
``lke_bank_ar`` sign-off                       369 s      SIGNOFF PASS, 30 passed
``lke_top_ar`` sign-off                        868 s      SIGNOFF PASS, 31 passed
own checks (``make checks``)                   168 s      every one passed, both banks and three tops
``make signoff`` in all                        4,078 s    11 passed, 0 failed
``make handoff``                               96 s       three hand-offs, check-views,
                                                          check-gds-blocks and check-same-bank passed
``make check-reuse``                           112 s      PASS for the bank and the five-column top
``lke_bank_ar``, release bars                  470 s      SIGNOFF PASS, 30 passed, nothing open,
                                                          faults 9 of 9
``lke_top_ar``, release bars (after the        1,036 s    SIGNOFF PASS, 31 passed, nothing open,
fast-forward below)                                       faults 36 of 36
``make power-light`` (after the release runs)  943 s      banks 16.39 and 16.42 mW, engines 136.32
                                                          (3.1), 136.45 (4.0) and 136.52 mW (5.0)
=============================================  =========  ===========================================

.. code-block:: text

   SIGNOFF PASS lke_bank_ar: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lke_bank_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lke_top_ar: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lke_top_l6: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lke_top_lp: 31 passed; not applicable: frozen, antenna, rebuilt
   release lke_bank_ar: rc=0 after 470 s: SIGNOFF PASS lke_bank_ar: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release lke_top_ar: rc=0 after 1036 s: SIGNOFF PASS lke_top_ar: 31 passed; not applicable: frozen, antenna, rebuilt

The five layouts of the clone are byte-equal to the work build's (netlist,
DEF, GDS and synthesized netlist), and every sign-off figure equalled the work
build's, on which ``runs/signoff.csv`` was recorded; the ``record`` check
passed at all five levels. Release 3.1's bank and top are byte-equal to
release 3.1's own clean run, and release 4.0's top to release 4.0's (compared
on the work build before this run), so no ``make release-4.0`` is needed.
``lke_bank_ar``: setup +53.7 ps, hold +13.8 ps, 22.62 mW. ``lke_top_ar``:
setup +23.1 ps, hold +12.0 ps, 189.56 mW.

Reuse of release 3.1's levels
-----------------------------

``make check-reuse`` compared the clone's ``lke_bank`` and ``lke_top`` with
release 3.1's hand-off, build folder and sign-off reports from release 3.1's
own clean run. Every file was equal, and of the reports' 98 and 106 figures
none differed but run times; the lock check, which now counts twelve locked
files, is named as an allowed difference:

.. code-block:: text

   compare-reuse: PASS for lke_bank, equal to the released level
   compare-reuse: PASS for lke_top, equal to the released level

Hand-offs
---------

``make handoff`` built release 3.1's hand-off in ``build/handoff`` (without
``changes.txt``, since the clone had not run ``make release-3.0``), release
4.0's in ``build/handoff-4.0`` and release 5.0's in ``build/handoff-5.0``.
Release 5.0's ``changes.txt`` compares both levels with release 3.1's: the
outlines, the pins (order kept, 228 of the top's moved -13.428 to -13.608 um
in x, every bank pin moved along its edge), every port arc, power and drop.
``check-views`` found release 5.0's top views within 2.7 ps of flat timing
(tolerance 5 ps), and ``check-gds-blocks`` the eight banks in the top's GDS
where its DEF places them.

Release bars
------------

The top's release run on the work build at ebd7b84 had failed one release-only
fault entry, ``views_corner_swapped_ar``, whose command ran ``check-views``
with release 3.1's bank folder, so the fault's copy tried to lay that bank out
again:

.. code-block:: text

   ERROR faults       35 of 36 items passed, 729 s
           error views_corner_swapped_ar: the command fails without the fault: make: *** [Makefile:125: build/lke_bank/place.done] Error 1

Commit 4105d88 names release 5.0's bank folder in that entry and in
``pins_overlap_ar``. The work build's release run then passed (36 of 36). In
the clone, the bank's release run passed at ebd7b84; the top's was stopped at
its start, the clone was fast-forwarded to bcd2af6 (documents and the two
fault commands, no stage input) and the top's release run made there.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of bcd2af6 (the documents after the design
commit) with an empty HOME, on cores 8 to 14 while this run held cores 0 to
7, passed 26 of 26 steps in 656 s. Its steps lay out both banks side by side
(55 s), place the three tops, hold each level to its floorplan, the new
levels' netlists to release 3.1's and the spares to their plans, and run the
early sign-off of all five levels. A second run on 9b9e71e, the commit of this
record, passed 26 of 26 steps in 650 s.

What was not run
----------------

``make release-1.1``, ``make release-2.1``, ``make release-3.0`` and ``make
release-3.1`` were not run this time; release 3.1's levels were compared with
its clean run instead. ``signoff run --release`` was not run for
``lke_bank_lp``, ``lke_top_lp`` and ``lke_top_l6``, whose layouts and reports
equal those of their releases.
