Release 4.0 from a clean checkout
=================================

Commit 00f09a5 was cloned into an empty folder with an empty build folder and
the locked limits beside it, and built with ``make signoff`` at 8 threads on
cores 0 to 7: the bank and both tops from the RTL, the sign-off of
``lke_bank_lp``, ``lke_top_lp`` and ``lke_top_l6``, and the own checks of the
bank and of both tops. ``make handoff``, the reuse comparison, ``signoff run
--release`` for ``lke_bank_lp`` and ``lke_top_l6`` and ``make power-light``
followed on the built tree. Other runs shared cores 8 to 14 meanwhile, so the
times are longer than on an idle machine.

=============================================  =========  ===========================================
Step                                           Time       Result
=============================================  =========  ===========================================
bank layout, RTL to GDS and views              46 s       done
five-column top layout, RTL to GDS             73 s       done
six-column top layout, RTL to GDS              81 s       done
bank sign-off                                  380 s      SIGNOFF PASS, 30 passed
five-column top sign-off                       793 s      SIGNOFF PASS, 31 passed
six-column top sign-off                        822 s      SIGNOFF PASS, 31 passed
own checks (``make checks``)                   119 s      every one passed, bank and both tops
``make signoff`` in all                        2,314 s    7 passed, 0 failed
``make handoff``                               64 s       both hand-offs, check-views, check-gds-blocks
                                                          and check-same-bank passed
``make check-reuse``                           102 s      failed on two report lines (below)
bank, release bars                             452 s      SIGNOFF PASS, 30 passed, nothing open
six-column top, release bars                   1,126 s    SIGNOFF PASS, 31 passed, nothing open
``make power-light``                           628 s      bank 16.39 mW, engine 136.32 mW (3.1) and
                                                          136.45 mW (4.0)
=============================================  =========  ===========================================

.. code-block:: text

   SIGNOFF PASS lke_bank_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lke_top_lp: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lke_top_l6: 31 passed; not applicable: frozen, antenna, rebuilt
   release lke_bank_lp: rc=0 after 452 s: SIGNOFF PASS lke_bank_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release lke_top_l6: rc=0 after 1126 s: SIGNOFF PASS lke_top_l6: 31 passed; not applicable: frozen, antenna, rebuilt

The three layouts of the clone are byte-equal to the work build's (DEF, GDS),
and every sign-off figure equalled the work build's, on which
``runs/signoff.csv`` was recorded; the ``record`` check passed at all three
levels. ``lke_top_l6``: setup +18.5 ps, hold +9.8 ps, 189.63 mW.

Reuse of the bank
-----------------

``make check-reuse`` compared the clone's bank and five-column top with
release 3.1's hand-off, build folder and sign-off reports from release 3.1's
own clean run (commit ecf2de3, run record "Release 3.1 from a clean
checkout"). Every file was equal byte for byte: the bank's netlist, DEF, LEF,
Liberty at SS, TT and FF, SPEF and GDS (32 layers, 176 cells), and the top's
netlist, DEF, SPEF and GDS (52 layers, 243 cells). Of the reports' 98 and 106
figures none differed but the simulation's run time. The comparison failed on
two lines that are not figures:

.. code-block:: text

   DIFFERS checks/lock/items/files/text: "0 of 9 locked files are missing or changed" -> "0 of 10 locked files are missing or changed"
   DIFFERS inputs/build/signoff/lke_bank_lp/report.json: "3820501f..." -> "a8a37fb9..."

The lock now holds the six-column top's limits too, and the top's report
signs the bank's report, which differs in that line and its run times. The
comparison now names a lock check that found no locked file missing or
changed, and another level's report digest, as allowed differences (commits
b05426c and 159a8bd), and was run again by hand with that script on the
clone's build:

.. code-block:: text

   allowed checks/lock/items/files/text: the lock check is pass in the released run and pass in the built one, and neither found a locked file missing or changed
   compare-reuse: PASS for lke_bank, equal to the released level
   compare-reuse: PASS for lke_top, equal to the released level

A copy of the bank's report whose lock line counts one missing file failed
(``DIFFERS checks/lock/items/files/text``). ``make release-3.1`` then rebuilt
release 3.1 from commit 8290ba5 on the work build (24 minutes at 8 threads,
both levels SIGNOFF PASS, hand-off written), and its bank and five-column top
were byte-equal to the head's. The clone's bank and top compared equal to
that build too (``compare-reuse: PASS`` for both), with the lock check named,
because that clone had no lock beside it (n/a against pass).

Hand-off
--------

Release 3.1's hand-off in ``build/handoff`` was left without ``changes.txt``,
because the clone had not run ``make release-3.0``, and says so in its
manifest. Release 4.0's hand-off in ``build/handoff-4.0`` compares with it:

.. code-block:: text

   order: each of the 373 pins in both keeps its edge and its place along it
   centres: 228 pins moved on their edge and in their order, 114 north by -50.652 to -50.436 in x and +0 to +0 in y, 114 south by -50.652 to -50.436 in x and +0 to +0 in y um
   check-same-bank: PASS, 10 files the same, lke_bank_pins.csv apart from 16 columns of the copies in the top

Faults in both states
---------------------

Sign-off's ``faults`` check of ``lke_top_l6`` ran in these states of the build
folder:

- In the clean clone, during ``make signoff``: the 12 entries of every run
  passed (the bank's 6 too).
- On the fully built work tree, in the recorded sign-off of run 9: 12 of 12.
- On the fully built work tree with both hand-offs, a whole ``signoff run
  --release`` of ``lke_top_l6``: SIGNOFF PASS, 34 of 34.
- With ``--release`` on the built clone, after ``make handoff``, which adds
  the release-only entries: 9 of 9 (bank) and 34 of 34 (``lke_top_l6``).

Not run
-------

``make release-1.1``, ``make release-2.1`` and ``make release-3.0`` were not
run again; their clones stand in the work build from earlier runs. Release
3.1's top was not given ``--release`` again, because its layout and report
equal release 3.1's, whose release run passed.
