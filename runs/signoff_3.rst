Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 6910076, with an empty build
folder. It built both levels from the RTL to GDS (34 s for the bank and 71 s
for the top on 8 threads), ran the whole sign-off of the bank and then of the
top, and then the own checks. Every step passed:

.. code-block:: text

   SIGNOFF PASS lke_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   -- bank sign-off passed in 231 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lke_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   -- top sign-off passed in 471 s
   -- own checks passed in 18 s
   5 passed, 0 failed

The layouts came out the same as in the working build, so the figures match
the run table (top setup +21.8 ps at SS, hold +7.7 ps at FF, drop 1.75%). Flat
timing compared with the top's own sign-off:

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  sign-off setup  sign-off hold  (ps)
   func   SS            8.4        0.0       19.8        0.0          21.815         15.526
   func   FF          177.6        0.0        9.4        0.0         184.781          7.736
   shift  SS         7577.0        0.0       19.8        0.0         7622.75         15.526
   shift  FF         7770.2        0.0        9.4        0.0        7776.526          7.736

Flat setup at SS is 13 ps worse than the top's own figure, because the top
times a bank by its Liberty view and leaves out the paths that cross into it
with both levels' wires. Flat hold at FF is 1.7 ps better. The release bars
(``signoff run --release``) were not run.
