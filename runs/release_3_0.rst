Release 3.0 from a clean checkout
=================================

Commit 2cb5ecf was cloned into an empty folder with an empty build folder and
the locked limits beside it, and built with ``make signoff`` at 8 threads on
cores 0 to 7: both levels of the 1.2 GHz grade from the RTL, the sign-off of
``lke_bank_fast`` and then of ``lke_top_fast``, and the own checks. Release
2.1's hand-off, which ``make release-2.1`` had built from commit 8a42c7e on the
work build, was then copied into the clone's ``build/release-2.1/``, and ``make
handoff`` and ``signoff run --release`` for both levels ran on the built tree.
The commits after 2cb5ecf change documents, run records, pictures and the
hand-off's list of moved arcs; the hand-off was built again after a
fast-forward to take that list (below).

=============================================  =========  ===========================================
Step                                           Time       Result
=============================================  =========  ===========================================
bank layout, RTL to GDS and views              36 s       done
top layout, RTL to GDS                         73 s       done
bank sign-off                                  308 s      SIGNOFF PASS, 30 passed
top sign-off                                   695 s      SIGNOFF PASS, 31 passed
own checks (``make checks``)                   58 s       every one passed
``make signoff`` in all                        1,170 s    5 passed, 0 failed
``make handoff``                               30 s       check-views +2.3 ps of 5 ps, check-gds-blocks
                                                          passed, changes.txt against release 2.1
bank, release bars                             441 s      SIGNOFF PASS, 30 passed, nothing open
top, release bars, first run                   1,033 s    SIGNOFF FAIL, faults 32 of 33 (below)
``make handoff`` again, after a fast-forward    15 s       every moved arc listed, files equal to the
to 36859b8                                                work build's
top, release bars, second run                  1,058 s    SIGNOFF PASS, 31 passed, nothing open
=============================================  =========  ===========================================

.. code-block:: text

   SIGNOFF PASS lke_bank_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lke_top_fast: 31 passed; not applicable: frozen, antenna, rebuilt
   release lke_bank_fast: rc=0 after 441 s: SIGNOFF PASS lke_bank_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   release lke_top_fast: rc=1 after 1033 s: SIGNOFF FAIL lke_top_fast (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt
   release lke_top_fast: rc=0 after 1058 s: SIGNOFF PASS lke_top_fast: 31 passed; not applicable: frozen, antenna, rebuilt

The first release run of the top failed one release-only fault entry:

.. code-block:: text

   FAIL  faults       32 of 33 items passed, 332 s
           fail clear_list_wrong: the command exited with 2 and did not print 'failed: no_clear caught'

That entry lists a caught fault as a survivor and expects ``make faults`` to
say so. ``make faults`` had just been given a check that the sign-off patches
match their lists, and it ran that check first, so the changed list stopped it
before any fault run. The check now runs after the fault runs (commit
36859b8), which was seen to give the expected failure in a copy of the tree.
The clone was fast-forwarded to 36859b8, which changes no stage input, and the
hand-off and the top's release run were made again.

Every figure of sign-off equalled the work build's, on which ``runs/signoff.csv``
was recorded, and the ``record`` check passed at both levels (20 and 21 items):
bank setup +68.0 ps, hold +10.3 ps, 41.9 mW; top setup +21.1 ps, hold +12.4 ps,
343.8 mW.

Faults in both states
---------------------

Sign-off's ``faults`` check ran in two states of the build folder at each level:

- In the clean clone, during ``make signoff``, with only the layouts built:
  the bank's 5 and the top's 11 entries of every run passed.
- On the fully built work tree, after ``make signoff``, ``make checks`` and
  ``make handoff``, with ``signoff run --only faults``: 5 of 5 (bank) and 11
  of 11 (top) passed.
- With ``--release`` on the built clone, after ``make signoff``, ``make checks``
  and ``make handoff``, which adds the release-only entries (the RTL patches,
  the long checks and the hand-off's): 8 of 8 (bank) and 33 of 33 (top) passed
  in the second run.

Sign-off copies the project for each entry, and leaves out built files over
1 MB that no entry names when the project is over 3 GB, as the work tree is with
release 2.1's clone in its build folder; the clean clone is not. The entries
passed in both.

CI
--

``.ci/run`` in fresh clones with an empty HOME passed 14 of 14 steps at
810479d (422 s) and at 76a182a (424 s), on 7 cores: the lock, design, bench,
coverage and mutants of the top, the bank's bench, the RTL fault runs, both
placements with their floorplan, equivalence and spare checks, both early
sign-offs and the late-change mechanism.

Not run
-------

``make lke_top-ir-margin`` (the drop at coarser bump pitches) was not run for
this grade. ``make release-1.1`` was not run in this session.
