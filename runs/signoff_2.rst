Sign-off after the bench and configuration fixes
================================================

These runs repeated the whole sign-off of both levels on the frozen RTL, the
bank first, after the fixes that the first sign-off of each level called for.

The bank's gate-level simulation had failed on every run from the third random
start and from all ones:

.. code-block:: text

   ERROR cycle 1: acq0 DEFERRED ctx 16 that no release produced

The bench judged the responses that the netlist's registers held before the
core reset had acted. It now lowers both resets at time 0 and treats power-up
as a core reset, as the interface document states for a reset in mid-traffic.
With that, and with the bench cases that the mutant survivors called for, the
bank passed:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 218 s
   SIGNOFF PASS lke_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

At the top, run 1 then passed ``levels`` and ``gatesim`` and failed four checks.
The equivalence checks compared the banks' 32 scan inputs, which the RTL ties
low and the layout chains. They are now declared inserted and held at 0, like
the scan enable. The structure check found write-data and write-strobe bits
that the registers do not read, which the register map allows; they are listed
with that reason. Run 2 passed ``equiv`` and ``rtl``, and its only other
failure was the three strobe bits, which run 1 had not reached. Run 3, with
those listed too, passed every check but the static drop:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 286 s
   SIGNOFF OPEN lke_top (not signed off): 28 passed; open: ir

==================  ===============  ===============  ===============  ===============
Check               Top, first       Run 1            Run 2            Run 3
==================  ===============  ===============  ===============  ===============
gatesim             fail             pass             pass             pass
levels              fail (bank)      pass             pass             pass
equiv, rtl          fail (macros)    fail (macros)    pass             pass
structure           fail (30 bits)   fail (30 bits)   fail (3 bits)    pass
ir                  5.88% VDD        5.88% VDD        5.88%, listed    5.88%, listed
==================  ===============  ===============  ===============  ===============

The static drop stays open. Each bank counts at its own run's 38.3 mW, so the
top draws 314 mW, 7.4 W/mm2 over the L, against the 210 mW of the estimate from
which the grid and the 30 um bump map were set. On that estimate the flow's own
analysis reads 1.9%. Not checked in these runs: flat timing across both levels,
which ``make flat-timing`` runs on the same layouts.
