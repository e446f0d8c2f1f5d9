Release 3.0 rebuilt from its commit
===================================

``make release-3.0`` clones the repository at commit 5cc74bf into
``build/release-3.0/tree``, runs that commit's own ``scripts/run-signoff``
(both levels of the 1.2 GHz grade from the RTL, the sign-off of
``lke_bank_fast`` and then of ``lke_top_fast``, the own checks), its ``make
handoff`` against release 2.1's hand-off, and ``signoff run --release`` at
both levels, and requires four SIGNOFF PASS verdicts. It ran twice on the work
build at 4 threads, the clone's runs bound to four cores.

=========================================  =========  ===========================================
Step                                       Time       Result
=========================================  =========  ===========================================
first run: ``scripts/run-signoff``         2,336 s    bank layout 35 s, top layout 82 s, bank
                                                      sign-off 673 s, top sign-off 1,479 s,
                                                      own checks 67 s; both SIGNOFF PASS
first run: ``make handoff``                31 s       done, against release 2.1's
first run: bank, release bars              658 s      SIGNOFF PASS
first run: top, release bars               1,835 s    SIGNOFF FAIL, faults 32 of 33 (below)
second run: ``scripts/run-signoff``        2,062 s    layouts up to date; bank sign-off 605 s,
                                                      top sign-off 1,396 s; both SIGNOFF PASS
second run: ``make handoff``               13 s       done, against release 2.1's
second run: bank, release bars             780 s      SIGNOFF PASS, faults 8 of 8
second run: top, release bars              2,046 s    SIGNOFF PASS, faults 33 of 33
=========================================  =========  ===========================================

The first run gave the clone's ``make handoff`` the path of release 2.1's
hand-off in this tree on its command line. The top's release-only fault entry
``release_view_cut`` of commit 5cc74bf reads that hand-off from a fixed path
in the clone's own build folder, so its clean command found nothing:

.. code-block:: text

   ERROR faults       32 of 33 items passed, 580 s
           error release_view_cut: the command fails without the fault: compare-releases: FAIL, no report written

With release 2.1's hand-off linked at that path, the same release run passed
33 of 33 faults (SIGNOFF PASS, 1,807 s). The target now copies release 2.1's
hand-off into the clone's build folder before the clone's runs, and the second
run went through the target as committed and ended with all four verdicts
SIGNOFF PASS:

.. code-block:: text

   build/signoff/lke_bank_fast.log: SIGNOFF PASS lke_bank_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   build/signoff/lke_top_fast.log: SIGNOFF PASS lke_top_fast: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   ../release-lke_bank_fast.log: SIGNOFF PASS lke_bank_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   ../release-lke_top_fast.log: SIGNOFF PASS lke_top_fast: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   release 3.0: signed off again from 5cc74bf508853f815cdafed8898fd22191074fcc

The clone's layouts from the first run were still up to date by content, so
the second run laid out nothing; a run from an empty build folder was the
first one.

Every figure of both runs equalled release 3.0's recorded ones: bank setup
+68.0 ps, hold +10.3 ps, 41.9 mW; top setup +21.1 ps, hold +12.4 ps,
343.8 mW. The second run's hand-off equals release 3.0's work build's byte for byte,
which equals its clean run's. The first run's differed only in the header of
``changes.txt``, which named release 2.1's hand-off by its path in this tree. The clone's sign-off ``lock`` check reads not
applicable, because no locked limits stand beside the clone.

Release 3.0's light-load figures (run record "Release 3.1 power recovery")
were measured in this clone by hand, with copies of its configurations in the
clone's ``build/power-light/``, the same way that ``make power-light`` does.
