Injection takes and the large table's layout
============================================

Two faults of the PARITY_INJECT handshake between the banks' takes and the
slave were mended in the spine (commit c051fc9), and release 6.0's large table,
whose layouts with the lock mends had missed by more than before them, was laid
out again with fewer bank straps and a routed repair that keeps only the rounds
whose new routes gain (commits 6dd370e and 5d331df). Every product of the head
was then laid out again. Runs below were made at 8 threads unless they say
otherwise.

The handshake
-------------

The core held one taken flag for every take and acknowledged it to the slave
over ``axi_clk``. A second take that reached the core while the first waited
for its acknowledgement overwrote the first one's generation, and the flag fell
at the first acknowledgement, so the slave never cleared the second take's
arm, and a later allocation in that bank took it again. The core also held
every arm back from the banks from a take until its acknowledgement, so a write
that landed in that window reached its bank late. The core now reports a take
only while it names the current write generation and keeps the report until the
slave's generation moves on, so no acknowledgement is needed, and it holds back
only the arm of the current generation once that is taken. A take of an arm
that a later write replaced ends the level to its bank for one cycle, because a
bank takes one arm each time it is selected anew: without that, a write that
selects the same bank would never be taken.

The new traces of the axi run (``inject_take_in_flight`` with the write for
another bank, ``inject_take_in_flight_same_bank`` with the write for the bank
that took) meet the earlier take at every offset of B from I-6 to I+12. On the
RTL before the mend both failed at both geometries:

=============  ====================================  ==================================
B              Another bank                           The same bank, second take
=============  ====================================  ==================================
I+2, I+3       I and B-1 inverted, and B+6 as well   I+8, I+9 (expected I+6)
I+4, I+5       pass                                   I+8, I+9 (expected I+6)
I+6            B+2 inverted, B-1 not                  I+8 (expected I+6)
I+7            B+2 inverted, B-1 not                  B+2 (expected B-1)
I+8, I+9       B inverted, B-1 not                    B (expected B-1)
=============  ====================================  ==================================

Every other offset passed. With the mend every offset passes at both
geometries, as do the axi, parity, resets and clear runs. The reference model
learned that a bank which took an arm at issue edge I takes the next from I+6
on; run against the unchanged model, the mended RTL failed the same-bank trace
at I+2 to I+6 only. The axi run grew from 36,837 to 42,673 cycles, and
``make bench-compare`` against c146672 showed only the axi run's new lines.

The large bank
--------------

With the lock mends' 257 registers a bank, the large bank's placement overflowed
1,391 gcell edges in the route stage's global route (``make
lke_bank_2k-global-route``), 545 of them in the south rows in columns under the
M5 strap pairs, whose via stacks down to M2 close M3 and M4 there. The global
routes detoured to -703.6 ps, and the repairs that followed reached -226.5 ps
after detailed routing and -248.2 ps at sign-off, 62 ps of it lost in the ECO
stage, whose 799 re-routed nets detoured in turn.

Trials in copies of the tree, each changing one thing against that run:

===========================  =============  ===========  ==========  =========  ===================
Run                          Global route   Global       Detailed    After the  Sign-off, SS
                             overflow       route,       route       ECO stage
                             (placement)    repaired
===========================  =============  ===========  ==========  =========  ===================
as laid out with the lock    1,391          -357.1 ps    -226.5 ps   -288.6 ps  -248.2 ps,
mends (straps 2.976 um)                                                         72 slew pins
straps 5.952 um              318            -232.4 ps    -16.8 ps    -88.6 ps   not run
straps 5.952 um, placement   not measured   -299.3 ps    -55.6 ps    -65.8 ps   not run
sees the routes' crowding
straps 2.976 um, routed      1,391          -357.1 ps    -226.5 ps   -178.1 ps  not run
repair (6 threads)
straps 5.952 um, routed      318            -232.4 ps    -16.8 ps    +18.1 ps   +35.2 / +12.0 ps,
repair                                                                          57 slew pins
straps 5.952 um, routed      318            -232.4 ps    -16.8 ps    +10.9 ps   +17.7 / +10.9 ps,
repair, scan enable lifted                                                      no slew pin
===========================  =============  ===========  ==========  =========  ===================

The wider strap pitch halved the straps and their via stacks, and the
overflow left was mostly in the south rows (268 edges) and over the SRAMs
(29). The placement that sees the route stage's layer adjustments and swells
cells where routes crowd routed worse and was dropped. The layout tool's routed
repair routes and extracts each round and keeps only the rounds that gain: on
the first pass's routes it gained 48 ps where the plain ECO stage lost 62 ps,
and on the new routes it closed setup in one round::

   [INFO RCX-0910] Routed: setup slack -16.761, total -41.917, hold slack 9.952, pins at or over limits 91.
   [INFO RCX-0911] Round 3 kept: setup slack 10.933, total 0.000, hold slack 11.313, pins at or over limits 0.

The 57 slew pins left by the first routed repair were on the scan enable's
tree (flops' SE pins and its buffers, 0.40 ns at worst), which the functional
constraints' constant on ``scan_en`` hides from every repair. The ECO stage now
lifts the constant while it repairs, as the placement already did for a plan
that repairs the scan enable. The spare check then passed with 19.76 um at
worst (bound 20 um), and the floorplan check with 14 strap pairs clear of the
R0 pin edges.

The large top
-------------

On the new bank's views the top's plain ECO stage left hold at -2.1 ps at FF
(``rel0_req_data[17]`` into its port buffer, the full adder's carry input that
holds a late path too, which the hold pads leave alone). The same routed repair
gave +3.3 ps setup and +1.9 ps hold at sign-off, with no slew pin over, so the
large top's plan takes it as well. The products' plans set neither key, and
their layouts repeat: in the clean clone every product's final DEF is
byte-equal to the work build's, laid out before the flow changed.

The large top's first full sign-off on that layout (``make signoff-6.0``, work
build at cf70067) failed only its faults check, because the spare check that
the fault ``spare_moved_top_2k`` needs failed without the fault::

   FAIL  nand3: the farthest register, u_crossbar.launch_request[318]$_SDFF_PP0_, is 40.07 um from spare_07_nand3_0 around the macros (bound 40 um)
   FAIL  nor2: the farthest register, u_crossbar.launch_request[318]$_SDFF_PP0_, is 40.37 um from spare_09_nor2_0 around the macros (bound 40 um)

The mended spine places the crossbar's registers farther from the 18
clusters. With 19 clusters the reach held, but the layout missed hold by 10.2
ps at SS on release inputs, which the flow repairs only at FF; with 20 the
reach holds and sign-off's slack and electrical checks pass (setup +11.7 ps,
hold +2.9 ps), so the large top has 20 clusters (commit 6c71c4a). The large
bank's layout is byte-equal before and after that change.

Sign-off
--------

``make signoff`` in a clean clone of 6c71c4a (empty build folder, locked
limits beside it, 8 threads, with ``make signoff-6.0`` and CI sharing the
machine) took 4,315 s and ended ``12 passed, 0 failed``:

=====================  ============  =========  =========  ==========  =======
Level                  Verdict       Setup, SS  Hold, FF   Power       Run
=====================  ============  =========  =========  ==========  =======
``lke_bank_lp``        PASS (30)     +63.0 ps   +13.6 ps   23.06 mW    596 s
``lke_top_lp``         PASS (31)     +16.1 ps   +12.3 ps   193.27 mW   1,101 s
``lke_top_l6``         PASS (31)     +18.7 ps   +12.0 ps   193.67 mW   809 s
``lke_bank_ar``        PASS (30)     +37.9 ps   +13.1 ps   23.12 mW    321 s
``lke_top_ar_eco``     PASS (32)     +15.1 ps   +12.8 ps   193.67 mW   858 s
``lke_top_ar``         PASS (31)     +15.1 ps   +12.8 ps   193.67 mW   run apart
=====================  ============  =========  =========  ==========  =======

``lke_top_ar`` was signed off in the same clone beside the filled top, for the
report that release 5.1's hand-off is compared with; ``make handoff`` then
built the four hand-offs (pin tables byte-equal to the lock mends', every bank
file byte-equal, check-views, check-gds-blocks and check-same-bank passing).
An earlier clean run at ccb50c9 had failed ``lke_top_lp``'s faults check on
stale fault patches (``fault_patches_stale``, 13 patches), which commit
cf70067 wrote again.

``make signoff-6.0`` on the work build at 6c71c4a gave SIGNOFF PASS for
``lke_bank_2k`` (29 passed, +17.7 / +10.9 ps, 37.83 mW) and ``lke_top_2k``
(30 passed, +11.7 / +2.9 ps, 311.77 mW), and ended ``16 passed, 1 failed``,
the failure being the partition budgets among the top's own checks::

   check-budgets: FAIL, 64 failed
   func   SS     510.0   581.3    405.1! req_ctx[0]   ...
   pass drop/VDD: 1.4186 % (at most 2.4), 9.93 mV at u_bank3 (129.896, 43.2)
   fail drop/VSS: 2.494 % (at most 2.4), 17.5 mV at u_bank5 (216.584, 43.203)
   crossing SS setup from axi_clk to clk: +12.2 ps, u_axi_slave.inject_generation[0]$_DFFE_PP_/QN -> u_core_registers.bank_inject_parity[2]$_SDFF_PP0_/D

The last two lines are the drop with bumps at 50 um and the tightest
crossing, both own checks that do not fail the step.

The budget misses are the top's share to ``u_bank0`` and ``u_bank1``, whose far
end is a wire-length buffer of the top. A trial in a copy of the tree pulled
the trunk's request registers to within 30 um of their bank, as the placement
already does for the response registers: the worst share grew to 427.1 ps
(17 inputs a mode) and flat timing missed setup by 4.0 ps at SS, so the trial
was not kept, and the budget miss stays listed. CI (``.ci/run`` in a
fresh clone of 6c71c4a, empty HOME, the machine shared) passed 41 of 41 steps
in 3,564 s, and in a fresh clone of fed8f5b, which changes only documents, on
an otherwise idle machine in 911 s.

Not run: ``signoff run --release`` of the products, ``make power-light`` and
``make check-reuse`` of the products, and the large table's hand-off.
