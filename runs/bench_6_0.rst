Release 6.0 testbench at the large table
========================================

Release 6.0 doubles the lock table of every bank. The ports, the hash and the
entry stay as they are, and only the set field grows by one bit, which the
define ``LKE_LARGE_TABLE`` selects for the RTL, the testbench and its
reference model alike.

=====================  ==========================  ==========================
Field                  Default table               Large table
=====================  ==========================  ==========================
Locks a bank           1,024 (4 ways, 256 sets)    2,048 (4 ways, 512 sets)
Bank                   h[2:0]                      h[2:0]
Set                    h[10:3]                     h[11:3]
Tag                    h[30:11]                    h[30:11]
ID register (0x000)    0x4C4B4502                  0x4C4B4512
=====================  ==========================  ==========================

In the large table h[11] is both the set's top bit, which chooses one of the
table's two halves of four SRAMs, and the tag's bit 0. The reference model
therefore builds the key of a lock from the set and the tag's bits 19 to 1, and
the testbench shifts its tag numbers up a bit, so that two tags one apart
stay two locks.

Comparison at the default table
-------------------------------

At the default table the testbench must print, run by run, exactly the lines
of the released testbench (commit a3fe819). You run the comparison with
``make THREADS=4 bench-compare``. It builds both testbenches on the work
tree's RTL with Verilator (``--binary --timing``, the options of sign-off's
bench check), runs the twelve runs of design.json with ``+period_ns=0.833``
last, and compares the printed lines without the simulator's own report
lines. The run of this record, on commit 3797210 with the work tree's
testbench and ``BENCH_WORK=/var/cache/lke/hb/bench``:

.. code-block:: text

   built the old testbench in 43 s
   built the new testbench in 49 s
   same  test=latency: 16 lines alike, BENCH PASS
   same  test=workload: 18 lines alike, BENCH PASS
   same  test=r1: 17 lines alike, BENCH PASS
   same  test=r2: 11 lines alike, BENCH PASS
   same  test=r3: 9 lines alike, BENCH PASS
   same  test=parity: 56 lines alike, BENCH PASS
   same  test=resets: 74 lines alike, BENCH PASS
   same  test=axi: 11 lines alike, BENCH PASS
   same  test=random,seed=1: 12 lines alike, BENCH PASS
   same  test=random,seed=2: 12 lines alike, BENCH PASS
   same  test=expiry: 116 lines alike, BENCH PASS
   same  test=clear: 436 lines alike, BENCH PASS
   new testbench: 12 runs in 8.9 s
   PASS  all 12 runs print the same lines with the testbench of a3fe819 and of the work tree

The target has since built both testbenches with the simulator's compiled
two-state mode (``bench_build_command`` of the tools' make include), with the
same options. On commit d69ed46 it gave the same twelve "same" lines and its
PASS line, and CI runs it.

The comparison was seen to fail on a bad input: a copy of the testbench in
which the latency run prints "first responses" for "first response" in its
line per bank, given with ``--new-bench``:

.. code-block:: text

   FAIL  test=latency: 16 old and 16 new lines, first difference at line 4: old 'bank 0: first response 9 to 9 cycles', new 'bank 0: first responses 9 to 9 cycles'
   FAIL  1 of the comparisons failed, logs in /var/cache/lke/hb/bench/compare-bad

The other eleven runs were alike in that run, and the script ended with
status 1.

Changes against a3fe819
-----------------------

Every changed line is one of two kinds. A literal of the geometry made a
parameter gives the same value at the default table, so that the output
cannot move. A check added under the define runs only with
``LKE_LARGE_TABLE``, or only in the capacity run, which is not one of the
twelve. No check was removed or weakened. Line numbers are those of the new
files.

==========================  =====================================  ==========================================
Lines                       Where                                  Kind
==========================  =====================================  ==========================================
lke_ref_pkg.sv 22-27        ``SET_BITS`` (8, or 9 with the          a literal of the geometry made a parameter
                            define), ``NUM_SETS = 2 ** SET_BITS``
lke_ref_pkg.sv 158, 160     ``key_for_lock`` takes h[11] from the  a literal of the geometry made a parameter
                            set
lke_ref_pkg.sv 213          class comment names ``NUM_SETS``       a literal of the geometry made a parameter
lke_ref_pkg.sv 355, 437,    set from ``lock_hash[SET_BITS-1:0]``   a literal of the geometry made a parameter
530
lke_tb.sv 40-44             ``ID_VALUE`` 0x4C4B4512 with the       a literal of the geometry made a parameter
                            define
lke_tb.sv 505               set in the mismatch message from        a literal of the geometry made a parameter
                            ``set_of``
lke_tb.sv 1601-1607         ``lock_key`` shifts the tag by          a literal of the geometry made a parameter
                            ``SET_BITS - 8``, ``set_of``
lke_tb.sv 1632-1633         ``HALF_SETS``                          a literal of the geometry made a parameter
lke_tb.sv 1635-1679         tally of sets by half, ``next_half``,  a check added under the define (the halves
                            ``check_halves``, ``random_set``       are taken in turn and checked only with it)
lke_tb.sv 1681-1697         ``empty_set`` takes a check name and   a check added under the define, with
                            its half, notes the set                ``HALF_SETS`` for 255 + 1
lke_tb.sv 1751, 2494,       sets noted for the tally (full set,    a check added under the define
2534, 2783                  r2 followers and extreme hashes,
                            blocked release)
lke_tb.sv 1842, 1860,       ``random_set`` for                     a literal of the geometry made a parameter,
2060, 2174, 2239, 2607,     ``random_range(0, 255)``               with the half taken in turn under the
2830, 2876, 4153, 4170,                                            define
4239, 4337, 4372, 4375,
4579, 4642
lke_tb.sv 1889, 1929,       check name passed to ``empty_set``     a check added under the define
1966, 2697, 2760, 3273,
3334, 3382, 3507, 3566,
3625, 3719
lke_tb.sv 2092-2094         latency run ends with the capacity     a check added under the define
                            run
lke_tb.sv 2213              ``% NUM_SETS`` for ``% 256`` in        a literal of the geometry made a parameter
                            ``park_waiters``
lke_tb.sv 2356-2366         hash walk once in each half            a check added under the define
lke_tb.sv 3424-3488         expiry full set case in a set of       a check added under the define
                            each half (``FULL_SET_CASES`` 2)
lke_tb.sv 3883-4000         capacity run: bank fill, figure        a check added under the define (and in the
                                                                   capacity run)
lke_tb.sv 4015-4019         random run crowds set 263 of bank 1    a check added under the define
lke_tb.sv 4931-4933         ``check_halves`` before the verdict    a check added under the define
lke_tb.sv 5013-5018,        ``+test=capacity``                     a check added in the capacity run
5060
==========================  =====================================  ==========================================

The expiry full set case now keeps its set, keys and contexts in arrays of
``FULL_SET_CASES`` entries. At the default table the loops run once, in the
order of the released case, which the comparison confirms for the expiry run.

Both halves under the define
----------------------------

Under the define the testbench takes the halves of the table in turn, check
by check, and prints at the end of every run how many sets of each half each
check used. A check that used only one half fails the run. The twelve runs
of the large table printed, for example:

.. code-block:: text

   sets of hash walk: 29 in the lower half, 29 in the upper half
   sets of r1 pairs: 35 in the lower half, 34 in the upper half
   sets of r2: 30 in the lower half, 30 in the upper half
   sets of r3: 37 in the lower half, 37 in the upper half
   sets of parity in way: 9 in the lower half, 8 in the upper half
   sets of expiry full set: 1 in the lower half, 1 in the upper half
   sets of expiry way 0: 12 in the lower half, 12 in the upper half

The hash walk runs twice, with h[11] of its base hash 0 and then 1, so that
every bit is walked in both halves and the pair at h[11] straddles them.
Every way of every bank is lost in both halves across the expiry run's three
rounds. The five other expiry cases run once each and take the halves in turn
(3 lower, 2 upper). The random run crowds set 7 of bank 0 and set 263 of bank
1, 12 keys each as before.

Bank fill and the full-set figure
---------------------------------

The capacity run fills every way of every set of bank 0 (the bank whose
instance the partition's sign-off measures), sends a fifth new lock to each set
and expects RECIRC, and releases all the locks. It then holds 4,096 locks of
uniformly hashed keys over the eight banks, half of the default table and a
quarter of the large one, and sends 2,048 acquires of new locks in batches of
32, giving each granted one back before the next batch. The figure
``set_full_recirc_pct`` is the share of those acquires answered RECIRC, each
checked against a full set in the model. The measurement restarts the random
sequence, so that the latency run and the capacity run measure the same keys.

Under the define the latency run ends with the capacity run, so that sign-off
reads the figure. At the default table only ``+test=capacity`` prints it.
``make THREADS=4 capacity`` runs it once at each geometry with the simulator
of the own checks:

.. code-block:: text

                              default  large
   ways a bank                   1024   2048
   locks held over 8 banks       4096   4096
   acquires of new locks         2048   2048
   answered RECIRC, set full      307     59
   set_full_recirc_pct          14.99   2.88
   PASS  the capacity run passed at 2 geometries

Sign-off's bench check of ``lke_top_2k`` and of ``lke_bank_2k`` read the same
figure from the latency run (``bench_set_full_recirc_pct=2.88``).

Sign-off
--------

You run each sign-off with ``--only lock,design,bench,coverage,mutants`` and
``-j 4``, one at a time, each into its own folder. All four ran on commit
3797210 with this testbench. The verdict line of each was SIGNOFF PARTIAL, as
``--only`` makes it, with every check that ran passing:

===========================  ====================  =====  ======  =====  ===============  ===============
Configuration                Folder                Lock   Design  Bench  Coverage         Mutants
                                                                         (lines, branch)  (all, control)
===========================  ====================  =====  ======  =====  ===============  ===============
signoff/lke_top_2k.toml      build/signoff/        pass   pass    pass   646 of 646,      28 of 30,
                             hb-top2k                                    248 of 248       19 of 20
signoff/lke_bank_2k.toml     build/signoff/        pass   pass    pass   243 of 243,      29 of 30,
                             hb-bank2k                                   94 of 94         19 of 20
signoff/lke_top_lp.toml      build/signoff/        pass   pass    pass   640 of 640,      28 of 30,
                             hb-toplp                                    244 of 244       19 of 20
signoff/lke_bank_lp.toml     build/signoff/        pass   pass    pass   207 of 207,      29 of 30,
                             hb-banklp                                   73 of 73         19 of 20
===========================  ====================  =====  ======  =====  ===============  ===============

.. code-block:: text

   SIGNOFF PARTIAL lke_top_2k (not signed off): 5 passed; not run: gatesim, size, equiv, ...
   SIGNOFF PARTIAL lke_bank_2k (not signed off): 5 passed; not run: gatesim, size, equiv, ...
   SIGNOFF PARTIAL lke_top_lp (not signed off): 5 passed; not run: gatesim, size, equiv, ...
   SIGNOFF PARTIAL lke_bank_lp (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The large table's twelve runs took 8.8 s together in ``lke_top_2k``'s bench
check, and the bank's eleven 7.4 s, by the simulator's wall times, against the
design's budget of 40 s. The figures of both large-table runs were
``bench_set_full_recirc_pct=2.88``, ``bench_ops_per_cycle=3.22`` and
``bench_cycles=3719``. The default top's figures carry no
``bench_set_full_recirc_pct``.

Mutant survivors
~~~~~~~~~~~~~~~~

The survivors are those of release 5.1's sign-off of ``lke_top_lp`` and
``lke_bank_lp`` (build/signoff/lke_top_lp and build/signoff/lke_bank_lp), at
the same draw numbers except that the prescaler's is 103 at the large top.
No test was added for them, for the reasons below.

=======================  ==============================================  ==============================================
Survivor                 Change                                          Why no run catches it
=======================  ==============================================  ==============================================
17 (tops)                trunk register valid not cleared by the core    The register takes its input at every edge,
                         reset                                           and the input is low during the core reset,
                                                                         so the valid clears one edge later, long
                                                                         before the readies rise.
25 (tops), 12 (banks)    ``sweeping`` stuck at 1 at its assignment,      Every run of the mutant passed. The mutation
                         in u_bank5 at the tops                          is taken to reach only the write stage's clock
                                                                         gate, whose extra loads no write enable uses,
                                                                         but this was not proved.
101 (lp), 103 (2k)       bit 5 of the lock-period prescaler's            The period stays 2,048 cycles and only its
                         increment inverted                              phase moves by 32 cycles, which the age
                                                                         bounds of a lost way (kept below 30,000,
                                                                         free from 32,768) allow.
95 (banks)               ``held_waiter`` stuck at 1 in the decide        Every write of an entry takes its waiter bit
                         stage                                           from the wait list, so an owner's release
                                                                         that finds waiters of its lock always finds
                                                                         the bit set in these runs.
=======================  ==============================================  ==============================================

What was not checked
--------------------

The following were not run or not checked:

- The sign-off groups that ``--only`` left out, among them gate-level
  simulation and the faults check of ``lke_top_2k.toml`` (the counter clear and
  engine ID patches).
- The four-state testbench ``tb/lke_xcheck_tb.sv`` was neither changed nor run.
- The five one-set expiry cases other than the full set case run once each,
  so each of them reaches one half only (the expiry run's tally shows 3 sets in
  the lower half and 2 in the upper).
- The comparison models the clock-gate cells itself, as a latch open while
  the clock is low and an AND. It checks the testbench's output, not the
  RTL, which sign-off's bench checks judged on its own cell models.
- ``make bench-compare`` and ``make capacity`` were run with
  ``make -f Makefile -f bench.mk``, because the Makefile does not include
  ``bench.mk`` yet.

Upper-half survivors of the large top
-------------------------------------

The sign-off of ``lke_top_2k`` in build/signoff/lke_top_2k caught 27 of 30
mutants of all kinds and 19 of 20 of the control logic. Two of its
survivors lay in the way checks of the upper half, which have their own copy
of the write data (``upper_write_data``) and are reached only by sets with
s[8] = 1:

.. code-block:: text

   survivor 4 (all): rtl/lke_bank_way.sv:33: u_bank5.gen_upper_check.gen_way[0].u_way.new_entry[14] stuck at 1 in 'forward_new ? new_entry : (forward_old ? old_entry : stored)', in the logic of u_bank5.gen_upper_check.gen_way[3].u_way.entry (Yosys's $mux, pin B, bit 14 of 32)
   survivor 25 (all): rtl/lke_bank_way.sv:48: 'entry[30:15] == period_high_before' stuck at 1, in the logic of u_bank1.gen_upper_check.gen_way[3].u_way.recent

Survivor 4 needs an operation two edges behind a write of way 3 of an
upper-half set of bank 5, with bit 14 of the written entry clear. The r1
opcode pairs take a random bank, and only the pairs whose first operation
releases a lock in way 3 always write that bit clear, so the case was left to
chance. Under the define the r1 run now ends with a chain in an upper-half set
of every bank, for every way. The ways below are filled and the way holds a
lock, then four operations issue two edges apart: the lock's release (an
all-zero entry), a release of a lock that no one holds, an allocation of the
way by a lock with hash bit 14 clear, and a second stray release. Each stray
release reads the write ahead of it from the forwarding path, so a forced bit
gives a parity error and RECIRC where GRANT is expected. The keys differ in
h[15:12] from the key ahead on their lock point, so that the scoreboard does
not hold them back, and the chain fails if any operation issues off its edge.

Survivor 25 needs a lost way whose stamp's low four bits are above the
period count's while its high bits are two or more below, so that the age
compare takes the branch for a stamp of the previous group and must still
find the way expired. The expiry run probed every lost way 29,999 and 32,768
cycles after its error, which puts the count's low bits at or just below the
stamp's, where that branch finds the way recent. Under the define the expiry
run now adds a late round, which loses every way of every bank once more in
the upper half. Its errors must be found in periods 8 to 15 of the count and
its free probes issue in periods 35 to 39, 17 to 31 periods after the stamp.
The case fails if either edge falls outside its window. The late round also
probes each way on its last lost edge, as the other rounds do.

Changes
~~~~~~~

Line numbers are those of tb/lke_tb.sv after the change. The reference model
was not changed.

=============  =====================================  ============================================
Lines          Where                                  Kind
=============  =====================================  ============================================
1680-1713      ``empty_set_in_half`` taken out of     the same random draws at the default table,
               ``empty_set``                          so its output does not move
2389-2478      ``key_apart``, ``r1_upper_forward``    a check added under the define
               and its loop over banks and ways
2500-2502      r1 run ends with the chains            a check added under the define
3801-3811      windows of the late round              used only by the late round
3815-3895      ``expiry_in_way`` takes a ``late``     the label and messages are unchanged when
               flag, for the upper half and the       the flag is clear
               late windows
3933-3962      ``expiry_late_round``                  a check added under the define
4038-4046      expiry run starts and awaits the       a check added under the define
               late round
=============  =====================================  ============================================

Results
~~~~~~~

Both sign-offs ran with ``--only lock,design,bench,coverage,mutants`` and
``-j 4``, one at a time, and both verdicts were SIGNOFF PARTIAL with every
check that ran passing.

=========================  =======================  ==================  ==================  ====================
Configuration              Folder                   Mutants before      Mutants after       Coverage after
                                                    (all, control)      (all, control)      (lines, branches)
=========================  =======================  ==================  ==================  ====================
signoff/lke_top_2k.toml    build/signoff/hm-top2k   27 of 30, 19 of 20  29 of 30, 19 of 20  685 of 685,
                                                                                            265 of 265
signoff/lke_bank_2k.toml   build/signoff/hm-bank2k  29 of 30, 19 of 20  29 of 30, 19 of 20  252 of 252, 94 of 94
=========================  =======================  ==================  ==================  ====================

The top's mutant list (build/signoff/hm-top2k/mutants/mutants.csv) drew the
same two mutants again:

.. code-block:: text

   4,all,caught,test=r1,"rtl/lke_bank_way.sv:33: u_bank5.gen_upper_check.gen_way[0].u_way.new_entry[14] stuck at 1 ..."
   25,all,caught,test=expiry,"rtl/lke_bank_way.sv:48: 'entry[30:15] == period_high_before' stuck at 1, in the logic of u_bank1.gen_upper_check.gen_way[3].u_way.recent"

Survivors 17 and 102 of the top and 12 and 95 of the bank remain, for the
reasons given in the table of survivors above. The bank's draw holds neither
of the two upper-half mutants. The r1 run grew from 12,117 to 14,991 cycles
and the expiry run from 69,993 to 72,409. The twelve runs of the top took
10.6 s together by the simulator's wall times, against 8.8 s before.

``make THREADS=4 bench-compare`` gave the twelve "same" lines and:

.. code-block:: text

   PASS  all 12 runs print the same lines with the testbench of a3fe819 and of the work tree

Each new check was seen to fail. With the write data of one upper way forced
to 1 at bit 14 in a copy of the RTL, the r1 run failed for each of ways 0 to
3. With ``entry[30:15] == period_high_before`` forced true in way 3 of the
upper way checks, the expiry run failed at the late probe of way 3 in all
eight banks, and a copy with way 0 forced failed in all eight banks as well. Copies of the testbench with a narrower stamp window, a
narrower probe window, and the last chain operation sent one edge late each
failed with their own message.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Both sign-offs ran on the testbench before its last edits, which changed
  three comments and the text of one failure message. The comparison and the
  large-table r1 and expiry runs were repeated on the final file and passed.
- The chains and the late round run only in the upper half. The forced-bit
  copies of the RTL changed every bank alike, so a check that reaches only
  some banks was not told apart from one that reaches all of them, and the
  loop over banks is what covers them.
- The sign-offs of ``lke_top_lp`` and ``lke_bank_lp``, the four-state
  testbench and the groups that ``--only`` leaves out were not run.
