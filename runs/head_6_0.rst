Head products after the large table's first pass
================================================

The large table's RTL, bench, flow and checks changed files that releases 3.1,
4.0 and 5.1 also read, so the head's products were built and signed off again
from a clean clone. Release 6.0 itself is not a product yet, and its first
full pass is recorded in "Release 6.0 large-table bank: placed trials and
first routes".

Clean run
---------

A clone of commit 3142998 with an empty build folder and the locked limits
beside it ran ``make signoff`` at 8 threads on 8 pinned cores, while
``make signoff-6.0``, a CI run and trials shared the rest of the machine:

.. code-block:: text

   make signoff: rc=0 after 4357 s: 12 passed, 0 failed
   SIGNOFF PASS lke_bank_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lke_top_lp: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lke_top_l6: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lke_bank_ar: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lke_top_ar_eco: 32 passed; not applicable: antenna, rebuilt

==================================  ========
Step                                Time (s)
==================================  ========
six layouts (bank, three tops,      570
area-recovered bank, filled top)
sign-off of ``lke_bank_lp``         606
sign-off of ``lke_top_lp``          783
sign-off of ``lke_top_l6``          856
sign-off of ``lke_bank_ar``         415
sign-off of ``lke_top_ar_eco``      860
own checks                          267
==================================  ========

Each product's synthesized netlist, placement, final DEF, GDS, netlist and
SPEF, and each bank's LEF and Liberty views (42 files), are byte-equal to
those of the work build before the large table, which release 5.1's clean run
had found equal to its own. ``make check-reuse`` against release 3.1's
rebuild passed for the bank and the top in 105 s. Their synthesized
netlists are byte-equal, and the comparison named every key that the new text
moved: the digests of ``rtl/lke_axi_slave.sv``, ``rtl/lke_bank.sv``,
``rtl/lke_top.sv``, ``tb/lke_ref_pkg.sv`` and ``tb/lke_tb.sv``, and the
mutants' survivor notes, whose line numbers moved (``rtl/lke_bank.sv:83`` to
``:93``). Every figure of both reports, coverage and mutant counts included,
is the released one.

The commits after 3142998 change no stage input and no input of the
products' sign-off: the equivalence target's library paths, the large
table's scripts and open items, CI, documents and records.

CI
--

``.ci/run`` with an empty HOME in a fresh clone passed 40 of 40 steps: at
8272047 in 1,629 s, while the clean run and ``make signoff-6.0`` shared the
machine, 623 s of it in the bank layouts; at d69ed46, which lays the banks out
in the background while the function checks run, in 958 s with the clean run
sharing the machine; and at 16b4c12, with the bench's checks of the upper
half's survivors, in 1,048 s on an otherwise idle machine. Its sign-off of
the large top's function caught 29 of 30 mutants and 19 of 20 in control
logic (survivors 17 and 102, as at the released grade).

Not run
-------

``make handoff``, ``signoff run --release`` of any level, ``make
power-light``, ``make lke_top_ar_eco-ir-margin`` and the crossings of the
products in the clean clone (their layouts are byte-equal to those of release
5.1's clean run, where they ran), and ``make release-1.1``, ``release-2.1``,
``release-3.0`` and ``release-3.1``.
