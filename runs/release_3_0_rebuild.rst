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
second run: bank, release bars             BANK2      BANK2R
second run: top, release bars              TOP2       TOP2R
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
run went through the target as committed. The clone's layouts from the first
run were still up to date by content, so the second run laid out nothing.

Every figure of both runs equalled release 3.0's recorded ones: bank setup
+68.0 ps, hold +10.3 ps, 41.9 mW; top setup +21.1 ps, hold +12.4 ps,
343.8 mW. The hand-off's files equalled those of release 3.0's work build, which equal its clean run's,
``changes.txt`` aside, whose header named release 2.1's hand-off by its path in
this tree in the first run. The clone's sign-off ``lock`` check reads not
applicable, because no locked limits stand beside the clone.

Release 3.0's light-load figures (run record "Release 3.1 power recovery")
were measured in this clone by hand, with copies of its configurations in the
clone's ``build/power-light/``, the same way that ``make power-light`` does.
