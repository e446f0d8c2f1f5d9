Releases 1.0 and 1.1 rebuilt from their commit
==============================================

``make release-1.1`` clones this repository at release 1.1's commit 8665cc5 into
``build/release-1.1/tree/`` and runs that commit's own ``scripts/run-signoff``,
``make handoff`` and ``signoff run --release`` for each of its three levels
there, with the clone's own build folder. The run below started from an empty
``build/release-1.1/`` in this work tree, at 8 threads on 7 cores, beside other
work, with ``releases.mk`` as committed in 8e50c1b.

=========================================  ========  ==========================================
Step                                       Time      Result
=========================================  ========  ==========================================
bank layout                                37 s      done
release 1.0's top layout                   55 s      done
bank sign-off                              413 s     SIGNOFF PASS, 28 passed
release 1.0's top sign-off                 891 s     SIGNOFF PASS, 29 passed
release 1.1's ECO and its sign-off         29 s,     SIGNOFF PASS, 30 passed
                                           970 s
own checks on both tops                    55 s      passed
hand-off of 1.0 and 1.1                    --        check-views, check-gds-blocks and
                                                     check-unchanged passed, manifests written
release bars of the three levels           --        SIGNOFF PASS each
=========================================  ========  ==========================================

.. code-block:: text

   build/signoff/lke_bank.log: SIGNOFF PASS lke_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   build/signoff/lke_top.log: SIGNOFF PASS lke_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   build/signoff/lke_top_eco.log: SIGNOFF PASS lke_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ../release-lke_bank.log: SIGNOFF PASS lke_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ../release-lke_top.log: SIGNOFF PASS lke_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   ../release-lke_top_eco.log: SIGNOFF PASS lke_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The figures equal those recorded for the releases: setup and hold +51.8 and
+10.8 ps in the bank, +20.4 and +14.5 ps at release 1.0's top, +20.7 and
+14.5 ps at release 1.1's, drops of 0.36% and 1.75%, and the synthesized cells,
wire lengths and power of 1.1's ``runs/signoff.csv``. The ``lock`` check reads
not applicable, because the clone has no locked limits beside it, where this
work tree's sign-off compares them. Each level therefore passes one check fewer
than in the release record of 1.1.

The target itself then failed on its last line:

.. code-block:: text

   release 1.1: not every verdict is SIGNOFF PASS

It counted the verdict lines that end at ``SIGNOFF PASS``, while every verdict
line goes on to list the checks that were not applicable. The count now takes
the verdict word alone and runs as a target of its own,
``release-1.1-verdicts``, which passed on this run's logs and failed when one
log's verdict was changed to FAIL. A second clean run of the whole target is
part of release 2.0's record.
