Injection generation and the large top's budgets
================================================

A write of PARITY_INJECT for the bank whose take of an earlier arm was still
returning reached that bank late, and the large top's partition budgets had
come out worse than in its first pass. Both were mended in one layout of every
level (RTL commit 6a884f1, testbench 8bbd617, layout commits 5d475f7 to
94ad1c9). Runs below were made at 8 threads.

The same bank
-------------

A bank took one arm each time its ``inject_parity`` level rose, and the spine
kept a bank's level high across two arms for that bank, lowering it for one
cycle only when the bank's stale take of the earlier arm came back. A write
whose ``s_axi_bvalid`` rose at B = I+2 to I+6, where I is the issue edge of the
operation that took the earlier arm, therefore reached the bank at I+6. The
spine cannot lower the level sooner without hiding the earlier arm from an
operation that issued before B-1, so the bank now learns of each new arm: the
core sends the low bit of the write generation beside the level, on a new bank
input ``inject_generation`` registered at the trunk and at the bank's pins, and
the bank keeps the generation of the arm it took and takes again as soon as
the level carries another. It forgets its take once the generation moves on,
so a later write cannot alias. The stale take's one-cycle drop is gone.

The reference model lost its retake delay, and the same-bank trace of the axi
run (B from I-6 to I+12, the bank allocating at every edge from I to B+8)
expects the allocation at B-1. Both were written by an engineer other than
the RTL's author. At both geometries:

================================  ======================================  ===========================
Bench and RTL                     B = I+2 to I+6                          Every other offset
================================  ======================================  ===========================
new bench, RTL before the mend    fails, the allocation at I+6 inverted,  passes
                                  not the one at B-1 (4 errors each)
old bench, mended RTL             fails the other way round               passes
new bench, mended RTL             passes                                  passes
================================  ======================================  ===========================

The whole axi run passes at both geometries, and the parity, resets and clear
runs at the default one. ``make bench-compare`` against b52153a showed only the
same-bank trace's lines changed, so the reference is now 8bbd617. The fault
patches were written again for the moved lines, and ``make faults`` passed.

The large top's budgets
-----------------------

The large top's budget check had failed 32 bank inputs a mode, 405.1 ps at
worst on ``req_ctx[0]`` of ``u_bank0``. The path report showed the request
trunk register of bank 0 at x = 163 to 177 um, next to the hub, while the
bank's request pins lie at x = 8 to 45 um::

   trunk[0].u_request_register.data_out[34]$_DFF_P_/CLK   550.8
   _11167_/Y (INVx1, 9.0 fF, slew 144.9)                    757.3
   rebuffer1355/Y, rebuffer1354/Y                           886.0
   max_length3473/Y (BUFx2, 19.0 fF)                        974.7
   u_bank0/input1611/A                                      986.5

Placement now puts each flop that drives a bank's ``req_*`` pin, with its
inverter, at the pin, and the register's clock gate at the middle of its
flops, where the large top's plan asks for it. On the first layout every share
was within its budget (``make checks-top-lke_top_2k``).

That layout moved the hub's tree, and the release ports' windows closed from
both sides. The flow's own timing at the end of the ECO stage:

=====================================================  ==========  =========  ==================================
Layout                                                 Setup, SS   Hold, FF   Worst paths
=====================================================  ==========  =========  ==================================
injection takes (request registers by the hub)         +5.0 ps     +0.6 ps    trunk response; port hold
request registers at the pins                          -9.4 ps     -5.0 ps    port[3] entry gate enable
                                                                              (ICGx8DC, 113.5 ps setup);
                                                                              port[2] ``data_q[22]``
plain port gates                                       -16.6 ps    -2.0 ps    ``rel1_req_data[12]`` through two
                                                                              hold buffers (76 ps) into port[3]
hold buffers off late paths, early branches padded     +1.4 ps     -2.2 ps    port[2] ``data_q[22]``
and two gates of early paths slowed                    +1.4 ps     -1.2 ps    port[2] ``data_q[22]``
=====================================================  ==========  =========  ==================================

The tree builder had sized the port buffers' entry gates to DC variants, which
need about 107 ps of enable setup at SS against 60 ps, and the enables come
straight from the request ports; the clock tree stage now makes them plain.
Hold repair before routing buffered the shared end of a release port's hash
cone, and those buffers cost the late branches their setup after routing; a
second ECO round takes them off the paths that miss setup, pads the early
branches, walking back to the first input whose late paths keep 25 ps, and
slows gates of early paths by a threshold voltage where no pad fits. Sign-off's
timing of the last layout in the table passed, +2.26 ps setup at SS and
+2.56 ps hold at FF.

The spares
----------

The mended bank moved registers, and two banks failed their own spare check,
so sign-off's spare fault, whose run without the fault must pass, failed with
them::

   FAIL  one: the farthest register, compare_way_owner[4]$_DFF_P_, is 20.20 um from spare_06_one_0 around the macros (bound 20 um)
   FAIL  inv: the farthest register, u_wait_list.gen_slot[18].rank[2]$_DFFE_PP_, is 21.06 um from spare_04_inv_1 around the macros (bound 20 um)

Placement measures to a cluster's centre, and a cluster's 7.5 um row puts its
end cells up to 3.7 um beyond it. Copies of the tree gave:

================  ========  ==========================  ============================
Level             Clusters  Farthest, placement centre  Farthest in the check
================  ========  ==========================  ============================
``lke_bank_2k``   12        17.25 um                    20.20 um (fails)
``lke_bank_2k``   13        16.57 um                    20.20 um (fails)
``lke_bank_2k``   15        15.86 um                    19.55 um
``lke_bank_ar``   10        17.72 um                    21.06 um (fails)
``lke_bank_ar``   11        13.72 um                    17.17 um
``lke_bank_ar``   12        14.28 um                    passes
``lke_bank_ar``   13        13.78 um                    passes
================  ========  ==========================  ============================

The plan takes 15 and 11. With the large bank laid out again, the large top's
routed repair left +2.8 ps setup and +6.7 ps hold, so its second ECO round did
not run on the final layout.

Sign-off
--------

``make signoff`` in a clean clone of f802eba (empty build folder, locked
limits beside it, 8 threads, CI sharing the machine at first) ended ``12
passed, 0 failed`` in 3,012 s:

=====================  ============  =========  =========  ==========  =======
Level                  Verdict       Setup, SS  Hold, FF   Power       Run
=====================  ============  =========  =========  ==========  =======
``lke_bank_lp``        PASS (30)     +62.3 ps   +11.8 ps   23.13 mW    323 s
``lke_top_lp``         PASS (31)     +17.1 ps   +11.4 ps   193.98 mW   537 s
``lke_top_l6``         PASS (31)     +9.7 ps    +11.6 ps   194.19 mW   537 s
``lke_bank_ar``        PASS (30)     +71.4 ps   +12.9 ps   23.16 mW    306 s
``lke_top_ar_eco``     PASS (32)     +18.4 ps   +12.3 ps   193.93 mW   556 s
``lke_top_ar``         PASS (31)     +18.4 ps   +12.3 ps   193.93 mW   run apart
=====================  ============  =========  =========  ==========  =======

The own checks of both banks and the three tops passed in the same run.
``make signoff-6.0`` on the work build at 94ad1c9 ended ``17 passed, 0
failed``::

   SIGNOFF PASS lke_bank_2k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lke_top_2k: 30 passed; not applicable: frozen, antenna, rebuilt, record
   setup/func/SS 0.001566 ns (at least 0), rel1_req_data[13] to port[3].u_buffer.entry[0].data_q[13]$_DFF_P_/D
   hold/func/FF 0.007285 ns (at least 0), rel0_req_data[31] to port[2].u_buffer.entry[1].data_q[13]$_DFF_P_/D
   check-budgets: PASS
   fail drop/VSS: 2.5084 % (at most 2.4), 17.6 mV at u_bank5 (216.584, 43.203)

The last line is the drop with bumps at 50 um, an own figure that does not
fail the step. CI (``.ci/run`` in a fresh clone of f802eba, empty HOME, the
machine shared) passed 41 of 41 steps in 1,066 s.

What failed or was not run
--------------------------

The first clean ``make signoff`` (5d475f7) failed ``lke_top_lp`` and
``lke_top_l6`` on their record check (wire length 142,453 um against 139,119,
cell area 2,202.8 against 2,157.5 um2), ``lke_bank_ar`` on its spare check and
``lke_top_ar_eco`` on the abstract fault, which still expected 91
connections. The products' figures were then recorded again from the work
build, whose layouts of releases 3.1 and 4.0 were byte-equal to that clean
run's.

``make handoff`` in the same clone built the four hand-offs in 531 s
(check-views, check-gds-blocks and check-same-bank passed); the bank's pin
table gains ``inject_generation``, and the tops keep their pins and order.
``make power-light`` there gave 15.33 and 15.39 mW for the banks and 127.94,
128.15 and 128.22 mW for the tops of releases 3.1, 4.0 and 5.0 on the light
load; release 5.1's top was stopped before it ended, to leave the machine to CI.

``signoff run --release`` in the same clone gave SIGNOFF PASS for both banks
and failed release 3.1's and 4.0's tops on their faults check: in each, 15
fault runs hit the 60-minute time-out of their testbench build while three
release runs and the light-load runs shared the machine, and release 3.1's
``release_view_cut`` failed without the fault, because its comparison needs
release 3.0's hand-off (``make release-3.0``), which the clone did not build.
Release 5.1's top was stopped before its bars were judged. These are not
passes and stay open. ``make check-reuse`` was not run.
