Release 3.1 from a clean checkout
=================================

Commit ecf2de3 was cloned into an empty folder with an empty build folder and
the locked limits beside it, and built with ``make signoff`` at 8 threads on
cores 0 to 7: both levels of release 3.1 from the RTL, the sign-off of
``lke_bank_lp`` and then of ``lke_top_lp``, and the own checks. ``make
power-light`` followed. Release 3.0's hand-off and sign-off reports were then
put in the clone's ``build/release-3.0/``, and ``make handoff`` and ``signoff
run --release`` for both levels ran on the built tree.

=============================================  =========  ===========================================
Step                                           Time       Result
=============================================  =========  ===========================================
bank layout, RTL to GDS and views              44 s       done
top layout, RTL to GDS                         72 s       done
bank sign-off                                  330 s      SIGNOFF PASS, 30 passed
top sign-off                                   701 s      SIGNOFF PASS, 31 passed
own checks (``make checks``)                   51 s       every one passed
``make signoff`` in all                        1,198 s    5 passed, 0 failed
``make power-light``                           351 s      bank 16.39 mW, engine 136.32 mW
``make handoff``, first                        19 s       stopped: no release 3.0 report (below)
``make handoff``, at 97d07cb                   19 s       check-views +3.8 ps of 5 ps, check-gds-blocks
                                                          passed, changes.txt against release 3.0
bank, release bars                             458 s      SIGNOFF PASS, 30 passed, nothing open
top, release bars                              1,070 s    SIGNOFF PASS, 31 passed, nothing open
bank, release bars again, at 97d07cb           488 s      SIGNOFF PASS, 30 passed, nothing open
=============================================  =========  ===========================================

.. code-block:: text

   SIGNOFF PASS lke_bank_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lke_top_lp: 31 passed; not applicable: frozen, antenna, rebuilt
   release lke_bank_lp: rc=0 after 458 s: SIGNOFF PASS lke_bank_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release lke_top_lp: rc=0 after 1070 s: SIGNOFF PASS lke_top_lp: 31 passed; not applicable: frozen, antenna, rebuilt
   release lke_bank_lp again: rc=0 after 488 s: SIGNOFF PASS lke_bank_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first ``make handoff`` stopped because release 3.0's top sign-off report
was missing from the work build's ``build/release-3.0/``: ``make release-3.0``
was being run again there and had emptied that run folder. The reports of
release 3.0's work build, whose figures equal that rebuild's, were copied in
their place. The clone was then fast-forwarded to commit 97d07cb, which changes
documents, ``make release-3.0`` and the top's release fault
``release_view_cut`` (which had still compared release 3.0's views with release
2.1's), and no stage input, so ``make handoff`` and the release runs read the
layouts of ecf2de3. The bank's first release run had started before the
fast-forward, so it was run again on the fast-forwarded clone, with the same
result.

Every figure of sign-off equalled the work build's, on which
``runs/signoff.csv`` was recorded, and the ``record`` check passed at both
levels: bank setup +36.2 ps, hold +14.2 ps, 22.58 mW; top setup +16.2 ps, hold
+12.6 ps, 189.29 mW. The hand-off's files equal, byte for byte, those that the work
build's ``make handoff`` wrote from its layouts.

Faults in both states
---------------------

Sign-off's ``faults`` check ran in three states of the build folder:

- In the clean clone, during ``make signoff``, with only the layouts built:
  the bank's 6 and the top's 11 entries of every run passed.
- On the fully built work tree, after ``make signoff`` and ``make checks``,
  with ``signoff run --only faults``: 6 of 6 (bank) and 11 of 11 (top) passed.
- With ``--release`` on the built clone, after ``make handoff``, which adds the
  release-only entries: 9 of 9 (bank) and 33 of 33 (top) passed.

Not run
-------

``make release-1.1`` and ``make release-2.1`` were not run again this time;
their clones and hand-offs stand in the work build from earlier runs.
