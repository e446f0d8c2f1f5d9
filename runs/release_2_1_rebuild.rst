Releases 2.0 and 2.1 rebuilt from their commit
==============================================

``make release-2.1`` clones this repository at release 2.1's commit 8a42c7e
into ``build/release-2.1/tree/`` and runs that commit's own
``scripts/run-signoff``, ``make handoff`` and ``signoff run --release`` for each
of its four levels there, with the clone's own build folder. Its sign-off lays
out and signs off release 2.0's ``lke_bank`` and ``lke_top``, makes release
2.1's changes ``lke_bank_eco`` and ``lke_top_eco`` and signs those off, then
runs the own checks of both releases. The run below started from an empty
build folder in this work tree, as
``taskset -c 9-14 make THREADS=6 release-2.1``, at 6 threads on cores 9 to 14,
with the ``releases.mk`` that adds the target.

Release 2.0's hand-off, which that commit's ``make handoff`` builds first, is
compared with release 1.1's only where release 1.1's hand-off already stands in
the clone's ``build/release-1.1/tree/``. Without it, release 2.0's hand-off has
no ``changes.txt``, as in the run record "Release 2.1 from a clean checkout".
The target therefore builds that hand-off alone, with the commit's own
``release-1.1-tree`` target and ``make handoff`` of release 1.1's commit 8665cc5
in that tree. This added 163 s. The sign-offs of releases 1.0 and 1.1 stay with
``make release-1.1``, which took about 75 minutes at 8 threads in release 2.0's
run.

=============================================  =========  ===========================================
Step                                           Time       Result
=============================================  =========  ===========================================
bank layout (release 2.0)                      34 s       done
top layout (release 2.0)                       52 s       done
bank sign-off (release 2.0)                    443 s      SIGNOFF PASS, 29 passed
top sign-off (release 2.0)                     1,040 s    SIGNOFF PASS, 30 passed
release 2.1 bank change                        24 s       done
release 2.1 top change                         37 s       done
release 2.1 bank sign-off                      678 s      SIGNOFF PASS, 29 passed
release 2.1 top sign-off                       1,227 s    SIGNOFF PASS, 30 passed
own checks of release 2.0 (``make checks``)    52 s       every one passed
own checks of release 2.1                      53 s       every one passed
``scripts/run-signoff`` in all                 3,640 s    10 passed, 0 failed
release 1.1's hand-off in the clone            163 s      hand-offs of 1.0 and 1.1, every check
                                                          passed, manifests written
``make handoff``                               206 s      check-views and check-gds-blocks passed on
                                                          both hand-offs, both ``changes.txt``
                                                          written, both GDS verdicts PASS
release bars, ``lke_bank``                     418 s      SIGNOFF PASS, 29 passed
release bars, ``lke_top``                      1,385 s    SIGNOFF PASS, 30 passed, 29 of 29 faults
                                                          caught
release bars, ``lke_bank_eco``                 433 s      SIGNOFF PASS, 29 passed
release bars, ``lke_top_eco``                  912 s      SIGNOFF PASS, 30 passed
``make release-2.1`` in all                    7,157 s    every step done, then stopped at the last
                                                          check of the clone (below)
=============================================  =========  ===========================================

The sign-offs ran slower than in the clean run of release 2.1 (2,353 s for
``make signoff`` at 8 threads on 8 cores), because they had 6 cores. The
verdict lines, from ``build/release-2.1/verdicts.txt``:

.. code-block:: text

   build/signoff/lke_bank.log: SIGNOFF PASS lke_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   build/signoff/lke_top.log: SIGNOFF PASS lke_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   build/signoff/lke_bank_eco.log: SIGNOFF PASS lke_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   build/signoff/lke_top_eco.log: SIGNOFF PASS lke_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ../release-lke_bank.log: SIGNOFF PASS lke_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   ../release-lke_top.log: SIGNOFF PASS lke_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   ../release-lke_bank_eco.log: SIGNOFF PASS lke_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ../release-lke_top_eco.log: SIGNOFF PASS lke_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   ../release-lke_top.log: faults/flat_unknown_cell pass: the command exited with 2 and printed 'INVx1_UNKNOWN is neither defined'
   ../release-lke_top.log: faults note: the project is over 3 GB, so its copies lack 158 built files of over 1 MB; a fault's needs = [paths] adds some

The ``lock`` check reads not applicable at every level, because no locked
limits stand beside the clone, where this work tree's sign-off compares them.
Each level therefore passes one check fewer than in release 2.1's record.

Figures
-------

Every figure equals release 2.1's record, and sign-off's ``record`` check
passed at all four levels (20, 21, 20 and 21 items). The flat figures come from
the own checks.

==========================  ======================  ======================
Figure                      Release 2.1's record    This run
==========================  ======================  ======================
bank, setup and hold        +43.8 and +13.2 ps      +43.8 and +13.2 ps
top, setup and hold         +18.4 and +11.5 ps      +18.4 and +11.5 ps
changed bank                +43.5 and +13.0 ps      +43.5 and +13.0 ps
changed top                 +18.7 and +10.9 ps      +18.7 and +10.9 ps
drop, bank and top          0.36% and 1.75%         0.36% and 1.75%
flat 2.0, setup and hold    +13.7 and +12.0 ps      +13.7 and +12.0 ps
flat 2.1, setup and hold    +14.3 and +12.0 ps      +14.3 and +12.0 ps
==========================  ======================  ======================

The DEF, GDS, netlists and SPEF of all four levels, every file of release 2.1's
hand-off and every file of release 2.0's but its manifest are equal byte for
byte to those of the clean run of release 2.1, which ran at 8 threads, so the
thread count did not change the layouts. That run had no ``changes.txt`` for
release 2.0. This run's, against the rebuilt release 1.1, is equal to that of
the work build:

.. code-block:: text

   Views of lke_top, release 2.0 (build/handoff-2.0/lke_top) against release 1.1 (build/release-1.1/tree/build/handoff/lke_top)
     abstract: 375 pins in 1.1, 375 in 2.0, 0 added, 0 removed, 0 with other shapes, layers, direction or use
     SS           688       688     0       0     688       688  +146.86  axi_clk -> s_axi_rdata[7] rising_edge, cell_fall
   Views of lke_bank, release 2.0 (build/handoff-2.0/lke_bank) against release 1.1 (build/release-1.1/tree/build/handoff/lke_bank)
     SS           182       182     0       0     182       182  -101.38  clk -> req_ctx[0] setup_rising, rise_constraint
   GDS verdict of lke_top: PASS, 13 of 52 layers differ, every one metal or via (M1 19/0 M2 20/0 V1 21/0 V2 25/0 M3 30/0 V3 35/0 M4 40/0 V4 45/0 M5 50/0 V5 55/0 M6 60/0 V6 65/0 M7 70/0)
   GDS verdict of lke_bank: PASS, 9 of 32 layers differ, every one metal or via (M1 19/0 M2 20/0 V1 21/0 V2 25/0 M3 30/0 V3 35/0 M4 40/0 V4 45/0 M5 50/0)
   largest difference -2.6 ps at acq0_rsp_data[7], tolerance 5 ps

What failed
-----------

The target stopped at its last check of the clone, after every sign-off and
hand-off had ended:

.. code-block:: text

    M doc/pin_order.rst
   release 2.1: the run changed files of build/release-2.1/tree

Commit 8a42c7e's ``make handoff`` writes ``doc/pin_order.rst`` again from
release 2.1's levels. The pin tables come out as committed, but the header line
then names ``build/lke_top_eco/final.def`` and ``build/lke_bank_eco/final.def``,
where the committed file names release 2.0's DEF files. The clone of the clean
run of release 2.1 shows the same change, and this tree's file has the same
header. The cause lies in the commit, so the clone's file was left as it is.
The clone check of the target now accepts that header line alone and still
fails where a pin table line or any other tracked file is changed, which was
tried on a separate clone. Only ``make release-2.1-clone release-2.1-verdicts``
was then run again, and it passed in 1 s.

The top's fault ``flat_unknown_cell`` is a known defect of commit 8a42c7e. It
damages the bank's netlist, and its command
``make THREADS=3 -o build/lke_top/final.done -o build/lke_bank/final.done flat-netlist``
takes both levels' stamps as made. Where the fault's copy holds the flat netlist
that ``make checks`` wrote, make finds that netlist up to date and the fault is
not caught, so the top's release run fails ``faults`` on that item. In this run
the defect did not show: the project was 15 GB, sign-off copies a project of
over 3 GB without its unread built files of over 1 MB, and the 2.8 MB flat
netlist was left out. The command then wrote the netlist again and stopped on
the renamed cell. Run by hand in a copy that kept the flat netlist and the file
times, the same command gave the defect:

.. code-block:: text

   damage: 1 instances of INVx1_ASAP7_75t_R in build/lke_bank/final.v now of INVx1_UNKNOWN
   make: Nothing to be done for 'flat-netlist'.

``release-2.1-verdicts`` requires SIGNOFF PASS in the other seven runs. For the
top's release run it takes SIGNOFF PASS, or a FAIL whose ``report.json`` lists
``faults/flat_unknown_cell`` as its only failing item, and then prints that it
is this commit's known defect. Any other failing check or item fails the target.
That branch was tried only on made-up reports, because this run passed.

Not run here: the sign-offs of releases 1.0 and 1.1 (``make release-1.1``),
``make LEVEL_eco-paths``, the crossings, ``make lke_top-ir-margin``,
``make faults-2.1`` and CI.
