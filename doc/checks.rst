Own checks
==========

The sign-off command judges function, logic, timing, layout and the decks at
each level. The checks below cover what it does not measure: the scan chains,
unknown values after reset on the RTL, the SLVT share, the size as placed,
timing and clock skew across the two levels, the partition's port budgets in
every bank copy, the spare cells, the bank's SRAM clock gates, the SRAM count
and testbench output of the large table, and the hand-off. Each is a script in
``scripts/`` with a make target. It prints its progress, ends with a line that
says PASS or FAIL, and exits with status 0 only on a pass. A check that cannot
run, because a file, a tool or a result is missing or a line of a report cannot
be read, fails.

==========================  ===========================================  ==============================  ==========================
Target                      Measures                                     Limit                           Input
==========================  ===========================================  ==============================  ==========================
``scan-shift-bank``         length of each scan chain, and that every    every bit arrives, longest      ``build/lke_bank/final.v``
                            bit of a random pattern arrives              chain of a clock at most 10%
                                                                         above its shortest
``scan-shift-top``          the same for the 17 chains of the top,       as above                        ``build/lke_top/final.v``
                            through the banks' netlists                                                  and the bank's netlist
``xcheck``                  control outputs in a four-state simulation   never unknown after reset       RTL of the top and banks
                            of the RTL from an unknown start
``check-slvt``              SLVT share of the cells at each level        35%                             final netlist, or else the
                                                                                                         placed DEF
``check-cells``             cells as placed, eight banks and the top     none, the figure is reported    as above
                                                                         beside the requirement's
                                                                         estimate of 194,000
``check-clock-tree``        clock insertion at the top's and the banks'  5% of the period or 30 ps       final netlists and SPEF
                            registers, skew between the levels,          from the clock's mean, at
                            ``axi_clk`` against ``clk``                  every register at a port
``flat-netlist``            that the final netlists of both levels make  every module defined once and   final netlists, writes
                            one design over the kit's cells, joined      reached, every cell a kit       ``build/flat/lke_top_flat.v``
                            into one Verilog file                        cell, a module or the SRAM
``flat-timing``             setup and hold of both levels flat, with     no negative slack               flat netlist and SPEF
                            extracted parasitics, SS and FF, both
                            modes, one session per mode and corner
``check-budgets``           the top's share of every path through        the bank's port budgets, 0 to   flat netlist, SPEF, and
                            every pin of every bank copy, SS and FF,     300 ps on every side            the constraints of both
                            both modes                                                                   levels
``check-spares``            each level's spares against the plan and     counts, ties and places as      final netlist and DEF, or
                            the placement's record                       planned, the plan's distance    else the placed ones,
                                                                         bound                           ``build/LEVEL/spares.csv``
``check-sram-gates``        the cell that drives each SRAM clock pin of  a clock gate of x4 or more of   ``build/lke_bank/final.v``
                            the bank, and that gate's test enable        its own at every pin, its test
                                                                         enable on ``scan_en``
``check-bank-abstract``     the bank abstract that the top was placed    every copy inside the die and   the top's and the bank
                            and routed with: the bank level's outline    clear of the rows, every pin    level's final DEF, the
                            at every copy, and each of its pins moved    reached by the top's wiring     bank level's LEF
                            through the copy onto the top's wiring
``check-same-netlists``     the synthesized netlists of release 5.0's    equal, byte for byte            ``build/LEVEL/synth.v``
                            levels against release 3.1's
``check-table-srams``       SRAM macros under ``lke_bank`` in the large  exactly 8                       ``build/lke_bank_2k/synth.v``
                            table's synthesized bank, through the
                            hierarchy
``check-table-srams-flat``  the same under ``lke_top`` in the large      exactly 64                      ``build/flat/lke_top_2k_flat.v``
                            table's flat engine
``bench-compare``           the lines that each run of the testbench     the same lines in every run     the testbench of the work
                            prints at the default geometry, against                                      tree and of commit a3fe819,
                            the testbench of commit a3fe819                                              on the work tree's RTL
``check-row-fill-bank``,    every site of every row covered by a cell,   no empty site                   the level's final DEF,
``check-row-fill-top``      with no exemption                                                            LEF of the cells and bank
==========================  ===========================================  ==============================  ==========================

The released engine has four tops of one RTL module around two banks of another:
release 3.1's ``lke_top`` in ``build/lke_top`` and release 4.0's six-column
``lke_top_l6`` in ``build/lke_top_l6`` around ``lke_bank`` in
``build/lke_bank``, and release 5.0's ``lke_top_ar`` in ``build/lke_top_ar``
and release 5.1's ``lke_top_ar_eco``, the same layout with its plain channels
filled, in ``build/lke_top_ar_eco``, around the narrower ``lke_bank_ar`` in
``build/lke_bank_ar``. ``make checks`` runs the checks of each bank and of the
RTL (``scan-shift-bank``, ``xcheck``, ``check-slvt-bank``,
``check-spares-bank``, ``check-sram-gates`` and ``check-row-fill-bank``) and
then the checks of each top that ``make signoff`` signs off
(``scan-shift-top``, ``check-slvt-top``, ``check-cells``, ``check-clock-tree``,
``flat-timing``, ``check-budgets``, ``check-scan-chains``,
``check-spares-top``, ``check-bank-abstract`` and ``check-row-fill-top``),
``flat-netlist`` first because flat timing and the budget check read its
output. Each level's checks run in a make of their own (``make
checks-bank-lke_bank_ar``, ``make checks-top-lke_top``, ``make
checks-top-lke_top_l6``, ``make checks-top-lke_top_ar_eco``), which takes that
level's layout, its bank, result folder, sign-off report and spare plan.
Release 5.0's top is left out of ``make checks``, since release 5.1 replaces
it. ``make signoff-5.0`` runs ``make checks-top-lke_top_ar``, whose row-fill
check fails on the 60,800 empty sites of its plain channels. Release 6.0's
large table, ``lke_bank_2k`` in ``build/lke_bank_2k`` and ``lke_top_2k`` in
``build/lke_top_2k``, elaborates the same two modules with the define
``LKE_LARGE_TABLE`` (see SRAMs and testbench of the large table). Its levels
are not yet products, so they are left out of ``make checks`` too and are
checked by ``make checks-bank-lke_bank_2k`` and ``make checks-top-lke_top_2k``:

==================  ========================  ===============  ================================  ============================================  ==============
Top                 Layout                    Bank             Results                           Sign-off report beside flat timing            Spare plan
==================  ========================  ===============  ================================  ============================================  ==============
``lke_top``         ``build/lke_top``         ``lke_bank``     ``build/checks/``                 ``build/signoff/lke_top_lp/report.json``      ``lke_top``
``lke_top_l6``      ``build/lke_top_l6``      ``lke_bank``     ``build/checks-l6/``              ``build/signoff/lke_top_l6/report.json``      ``lke_top_l6``
``lke_top_ar``      ``build/lke_top_ar``      ``lke_bank_ar``  ``build/checks-ar/``              ``build/signoff/lke_top_ar/report.json``      ``lke_top_ar``
``lke_top_ar_eco``  ``build/lke_top_ar_eco``  ``lke_bank_ar``  ``build/checks-lke_top_ar_eco/``  ``build/signoff/lke_top_ar_eco/report.json``  ``lke_top_ar``
``lke_top_2k``      ``build/lke_top_2k``      ``lke_bank_2k``  ``build/checks-lke_top_2k/``      ``build/signoff/lke_top_2k/report.json``      ``lke_top_2k``
==================  ========================  ===============  ================================  ============================================  ==============

The bank's results land in ``build/checks/``, those of ``lke_bank_ar`` in
``build/checks-ar/`` beside its top's, those of ``lke_bank_2k`` in
``build/checks-lke_bank_2k/``, and the flat netlist of each top in
``build/flat/TOP_flat.v``. The inputs in the table above name release 3.1's
folders, and each top reads its own. The tops are timed with the functional
and shift constraints of ``lke_top``, and both banks with those of
``lke_bank``, because each level is one module. A top
folder given as ``TOP_BUILD`` on the command line, as for a late change, is
checked alone beside the bank, in ``CHECKS``. ``make check-clock-tree-bank``,
``make check-slvt-bank``, ``make check-spares-bank`` and ``make
check-spares-top`` run a check on one level alone, and ``make
check-scan-chains`` holds the top's final DEF to the scan targets listed under
Floorplan checks. The tool command lines come from ``tools/``. Release 2.1's
checks of its changed levels are no longer in the tree. ``make release-2.1``
rebuilds that release from its commit in ``build/release-2.1/tree`` and runs
them there.

The head's aggregate targets keep to the product levels, which ``checks.mk``
lists as ``PRODUCT_BANKS`` and ``PRODUCT_TOPS`` (every level of ``BANKS`` and
``TOPS`` but the large table's). ``make checks``, ``make power-light``, ``make
report-gating`` and ``make spare-reach`` take only those, and ``make signoff``
signs off only those. ``make signoff-6.0`` runs ``scripts/run-signoff 6.0``,
which lays out ``lke_bank_2k`` and ``lke_top_2k``, signs each off with its own
configuration, and then runs ``check-table-srams``, the floorplan and
equivalence checks of both levels, ``make checks-bank-lke_bank_2k``, ``make
checks-top-lke_top_2k`` and, last, ``check-table-srams-flat`` on the flat
netlist that the top's checks wrote. Every step runs even when an earlier one
fails. A sign-off counts as passed only with exit status 0 and a ``SIGNOFF
PASS`` line, and the target fails when any step fails.

The floorplan checks of the placed levels (``make lke_bank-check``, ``make
lke_bank_ar-check``, ``make lke_bank_2k-check``, ``make
lke_top-floorplan-check``, ``make lke_top_l6-floorplan-check``, ``make
lke_top_ar-floorplan-check`` and ``make lke_top_2k-floorplan-check``, all in
CI) and the checks of the hand-offs (``make check-views``, ``make
check-gds-blocks`` and ``check-same-bank``, run by ``make handoff``, and ``make
check-reuse``) are described at the end. ``make report-gating``, ``make
lke_bank-sram-clocks``, ``make power-light``, ``make capacity``, ``make
BANK-global-route`` and the drop margins of the bump maps are reports, not
checks, and are described with the SRAM clock gates, the light load, the large
table, the floorplan checks and the drop.

Scan shift
----------

The testbench holds ``scan_en`` high, runs every shift clock at 10 ns and feeds
each chain a random bit in every cycle, with the resets held inactive. The
netlist runs from unknown state with the kit's cell models and no timing. The
kit ships models of the RVT cells only, so the run folder holds a copy in which
each model also stands under its LVT and SLVT name. The length of a chain is the
delay at which its output repeats its input, and at least 64 bits must arrive
in order. The ``SDFH`` scan flop has only an inverted output, so a chain of odd
length returns the pattern inverted. The lengths must add up to the scan flops
of the netlist, so a flop that no chain reaches fails the check. Chains 0 to 15
are balanced among themselves on ``clk``, and chain 16 is alone on
``axi_clk``.

Unknown values after reset
--------------------------

``tb/lke_xcheck_tb.sv`` starts the RTL from unknown state, applies both resets
for their minimum length, waits for the request readies, and then sends an
acquire and a release at each lock point with AXI4-Lite reads and writes. It
repeats the traffic after a core reset alone during a request and after an
AXI4-Lite reset alone. From the end of the first reset on, the four request
readies, the four response valids, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` are sampled between
clock edges, and any unknown sample fails the run.

The RTL and its geometry come from a design description (``XCHECK_DESIGN``,
``design.json`` unless the bank level names one). ``lke_bank_2k`` names the
large engine's description, ``designs/lke_top_2k.json``
(``XCHECK_DESIGN_lke_bank_2k``), so ``make checks-bank-lke_bank_2k`` checks the
banks inside the engine at the large table's geometry. The script writes each
name of the description's ``defines`` as a ``+define+`` line at the head of the
simulator's file list, and prints the defines beside the count of RTL files.

Cell counts
-----------

Both counts take the kit's logic cells and leave out the SRAMs and the
physical-only cells (taps, fillers and decaps). Where a level has no final
netlist yet, its placed DEF is counted. ``check-cells`` multiplies the bank's
count by the number of bank instances in the top, and gives the functional
cells and the spares (tie cells included) on separate lines. It reports the
figures and fails only when it cannot count. The scan checks count the spare
flops apart too, and fail if one stands on a chain. A spare that a late change
used is a functional cell, and a used spare flop a functional flop that must
stand on exactly one chain (see Checks of a late change).

Spare cells
-----------

``check-spares`` reads each level's netlist and DEF with the plan
(``flow/common/spares.json``) and the record that the placement step wrote
(``build/LEVEL/spares.csv``). It fails unless the count of each kind and master
is the plan's and no other ``spare_*`` cell exists, every spare input is tied by
a tie cell of its own cluster in both the netlist and the DEF, every output is
open, every spare is fixed at the place, orientation and master of the record,
and the farthest functional register (flop or latch, the banks at the top being
macros) lies within the plan's bound of a spare of each kind. It names the
register and the spare at that distance and the clusters of each group.

The distance runs from centre to centre along the shortest rectilinear path
that avoids every macro with the plan's halo (``macro_halo_um``, none unless
given) and every routing blockage of the DEF, inside the core that the rows
span. The macros are read from the DEF with their sizes from the LEF views, so
the top's check also reads the bank level's LEF. A register that stands on a
macro or its halo is measured from the nearest free point, and a note names
it. The straight-line distance, summing the x and y distances, is printed
beside each kind as a note and is not judged. A cell whose master has no LEF
view, an unplaced macro, or a row whose site the LEF lacks fails the check.

The plan of ``lke_bank_2k`` gives 12 clusters, seeded in each channel between
its SRAM columns and in the rows south of them (``"seed": "regions"``), and its
placement measures around the SRAMs too (``"measure": "around macros"``). This
keeps a cluster in one channel from serving registers behind an SRAM column.
The other levels are placed with the straight measure, so that their
placements do not change. ``lke_top_2k`` takes release 5.0's top plan with 18
clusters.

``make check-spares-tests`` runs the check on three good cases and 24 bad ones
in ``tests/spares/``, each of which must fail on its own line. The placed case
has 14 (an untied input in the DEF or the netlist, a connected output, a moved
spare, a wrong master, a missing or an extra spare, a register too far, a spare
not fixed, a tie cell driving logic or another cluster's inputs, and unreadable
record, netlist and DEF files). The changed case, in which a spare flop and a
spare NAND2 carry logic, has 9 (a used spare still tied, a used input left on a
tie net, a connected spare missing from the used list, a used output that
drives nothing, a used spare moved or of another master, a tie cell listed as
used, a kind that does not match the name, and an unreadable list). The channel
case (``channels_case``) has an SRAM between two channels and a plan with a
bound of 20 um, and has one bad input (``other_channel``), in which the second
cluster stands in the channel on the other side of the SRAM. In a run of ``make
check-spares-tests`` on the work tree, that case failed around the SRAM, where
the straight line stays within the bound:

.. code-block:: text

   note  inv: in a straight line the farthest register, u_data.hold_latch, is 14.55 um from spare_01_inv_1
   FAIL  inv: the farthest register, u_data.hold_latch, is 44.25 um from spare_00_inv_1 around the macros (bound 20 um)

The target ended with ``spare check tests: 27 passed, 0 failed``. CI runs the
check on the placed levels and runs the tests.

``make spare-reach`` is no check of the layout but of the plan: it times each
spare kind on a test path at 1.5 times the plan's bound and fails on a negative
slack or a slew over its limit (specification, Spare cells). It was seen to
fail with a detour of 3 (slew) and of 50 (slew and setup), and on a master
that the libraries lack.

``make faults`` first checks that sign-off's fault patches match their fault
lists (see Faults judged by sign-off). It then runs the bench in four states on
copies of the RTL with one fault each, in ``build/faults/``: the counter
clear's faults (``tests/faults/counter_clear.toml``) against the ``clear`` run,
the expiry's (``tests/faults/release_2_1.toml``) against the ``expiry`` run, the
ID's (``tests/faults/release_2_1_id.toml``) against the ``axi`` run, and the
large table's ID faults (``tests/faults/release_6_0_id.toml``) against the
``axi`` run at the large table's geometry. For the last list ``run-faults``
reads ``designs/lke_top_2k.json`` and writes its defines, and those of its
bench, as ``+define+`` lines into the file list of every copy. It
fails if a patch is stale, a fault listed to be caught survives, a listed
survivor is caught, or a copy cannot be built or run. With the counter clear's
list it was seen to fail on each of the last three.

Checks of a late change
-----------------------

A late change is made on the routed levels with spare cells only, and lists the
spares that it used with their kind, cluster, distance and new function.
``TOP_BUILD`` and ``BANK_BUILD`` name the folders of the levels under check,
and ``TOP_USED_SPARES`` and ``BANK_USED_SPARES`` name the lists of used spares.
Without them, ``make checks`` reads ``build/lke_top`` and ``build/lke_bank``
with no used spares.

Given the list (``--used``), ``check-spares`` prints every used spare with its
function. The free spares are held to every rule above. A used spare must be a
gate of the plan (a tie cell is not), stay at the recorded place and master, have
every input on a net that no spare tie cell drives, and drive at least one load
from its output, in both the netlist and the DEF. The reach bound is still taken
over every spare, because it holds the placement to the plan. For each kind that
the change used, a note gives the farthest register from the free spares alone,
and says so where that distance is over the bound.

The scan checks (``scan-shift``, ``check-scan-chains``) and ``check-cells`` take
the same lists as ``--used MODULE=FILE``. A used spare flop is counted as a
functional scan flop, so the chain lengths must still add up to the netlist's
scan flops and the used flop must be on exactly one chain. A free spare flop on
a chain still fails. ``check-cells`` lists the used spares of each level on a
line of their own and counts them among the functional cells, and it gives the
kit cells of the netlists beside the sum of the functional and free spare
cells. Each script fails when a list cannot be read or names a cell that the
level lacks. ``check-scan-chains`` was seen to fail on release 2.1's DEFs
without the bank's list (the used flop counted as a free spare on chain 1) and
with a list that named ``spare_07_flop_0`` in place of ``spare_08_flop_0``, and
``scan-shift-bank`` on release 2.1's changed bank without the list (1,823 flops
on the chains against the netlist's 1,822).

Faults judged by sign-off
-------------------------

The sign-off faults check of each level plants the project's own faults, and
each must turn a passing check into a failing one. Sign-off runs every entry in
a fresh copy of the project that keeps the build folder's files and their
dates. A target whose output is already built would then find it up to date and
never read the damage, so each command remakes its output (``make -B``), takes
the stage stamps as made (``make -o``) because the copy would otherwise lay the
levels out again, and writes to ``build/checks-fault``, which no real run uses.
Each entry lists every file that it reads under ``needs``, and a net is damaged
by pattern (the first ``clknet_leaf_`` net) rather than by a name that a new
layout changes.

The faults that the bench must catch are patches of the RTL, which
``scripts/fault-patches LIST --run RUN`` writes from a fault list, so the list
stays the one source. The run names both the bench run that must catch them
and the start of each file name. ``--check`` reports a patch that no longer
matches its list, and ``make faults`` runs it on all four lists. Write the
patches again after you change a list. All of these entries run only with
``--release``:

===========================  ==========================================  ==========  =====
Fault list                   Entered patches                             Bench run   Level
===========================  ==========================================  ==========  =====
``counter_clear.toml``       the 13 caught faults (``clear_*.patch``)    ``clear``   top
``release_2_1_id.toml``      ``axi_id_bit_0_old``, ``axi_id_bit_1_old``  ``axi``     top
``release_2_1.toml``         ``expiry_period_of_1024``,                  ``expiry``  bank
                             ``expiry_period_short_in_one_half``,
                             ``expiry_period_of_4096``
``release_6_0_id.toml``      ``large_axi_id_large_reads_default``,       ``axi``     top
                             ``large_axi_id_large_revision_bit_0``,
                             ``large_axi_id_large_geometry_lost``
===========================  ==========================================  ==========  =====

The configuration of ``lke_top_2k`` enters the large table's ID patches in
place of release 2.1's, and its bench runs at the geometry that its design
description's defines set. These patches are written with ``--prefix
large_axi``, so that their names stay apart from those of release 2.1's list.

The survivors (two of the counter clear and two of the expiry) stay in their
lists with their reason and have no patch. The expiry copy
``prescale_top_bit_unreset`` has a patch but is not entered. Sign-off's bench
simulates in two states, where the unreset bit starts at 0 or 1 and only moves
the phase of the period, so only ``make faults``, which simulates in four
states, catches it.

Each own check also has one bad input. ``tests/faults/damage`` spoils one built
file or input of the copy, and the check's command must then fail and print its
FAIL line. The top's configuration holds the checks of the top and of both
levels, and the bank's those of the bank alone:

==============================  ===================================================  =====  ============
Check                           Bad input                                            Level  Runs
==============================  ===================================================  =====  ============
``check-slvt``                  every RVT cell of the top's final netlist made SLVT  top    every run
``check-slvt-bank``             every RVT cell of the bank's final netlist made      bank   every run
                                SLVT
``check-cells``                 the master of the top's banks renamed                top    every run
``flat-netlist``                one inverter of the bank's netlist given a master    top    every run
                                that no library has
``check-scan-chains``           ``scan_out[3]`` cut from its net in the top's DEF    top    every run
floorplan checks                ``scan_out[3]`` cut in the placed DEF                both   every run
``check-spares-top``,           ``spare_00_inv_0`` recorded 5 um off its place       both   every run
``check-spares-bank``
``pin-order``                   ``scan_out[3]`` placed on ``scan_out[4]``            top    every run
``check-gds-blocks-layout``     ``u_bank7`` turned in the top's DEF                  top    every run
``xcheck``                      ``bvalid_q`` left without reset                      top    every run
``spare-reach``                 the plan's NAND3x1 spares given a master that the    top    every run
                                libraries lack
``fault-patches --check``       the expiry's ``period_of_1024`` listed as a          top    every run
                                survivor, so that its patch is stale
``scan-shift-bank``             the first scan input tied low                        bank   every run
``check-clock-tree-bank``       one clock net's parasitics removed                   bank   every run
``check-sram-gates``            one ``ICGx4_ASAP7_75t_R`` of the bank's final        bank   every run
                                netlist renamed ``ICGx1_ASAP7_75t_R``
``scan-shift-top``              the top's first scan input tied low                  top    release
``check-clock-tree``            one clock net's parasitics removed from the top's    top    release
                                SPEF
``flat-timing``                 the top's constraints in place of the bank's         top    release
``check-budgets``               every maximum port delay of the bank's functional    top    release
                                constraints set to 50 ps
``make faults``                 the counter clear's ``no_clear`` listed as a         top    release
                                survivor
``check-views``                 the top's SS view copied over its FF view            top    release
``compare-releases``            the top's SS view of the hand-off cut in half,       top    release
                                compared with release 2.1's
==============================  ===================================================  =====  ============

The last two read the hand-offs, so ``make release-2.1`` and ``make handoff``
must have run before the top's release run.

The configuration of ``lke_top_l6`` holds the same bad inputs of the top's
checks, each run on ``build/lke_top_l6`` (``TOP_BUILD``), and one of its own:
``u_bank5``, planned MY, turned to R0 in the placed DEF, which its floorplan
check must report. The bank's entries stay in the bank's configuration alone.
Its release entries compare release 4.0's hand-off in ``build/handoff-4.0``
with release 3.1's in ``build/handoff``, so ``make handoff`` must have run
before its release run. In the sign-off of ``lke_top_l6``, each of its 12
entries of every run made its check fail with the expected line.

The configurations of ``lke_bank_ar`` and ``lke_top_ar`` hold the bad inputs
of ``lke_bank_lp`` and ``lke_top_l6``, each run on release 5.0's folders
(``BANK_BUILD``, ``TOP_BUILD``), and two of their own at the top: release
3.1's bank DEF copied over ``lke_bank_ar``'s, which ``check-bank-abstract``
must fail (``FAIL  u_bank0: 0 of 92 connections land on the bank's pins``),
and one cell of ``lke_top_ar``'s synthesized netlist given another master,
which ``check-same-netlists`` must fail. The release entries of
``lke_top_ar`` compare release 5.0's hand-off in ``build/handoff-5.0`` with
release 3.1's.

The configuration of ``lke_top_ar_eco`` holds those of ``lke_top_ar``, each run
on ``build/lke_top_ar_eco``, its floorplan entries on the final DEF since the
level has no placement, and one of its own, ``row_fill_dropped``: the fill
stage taken out of the level's stages (``tests/faults/damage drop-stage``), so
that the final stage writes release 5.0's unfilled layout, which
``check-row-fill-top`` must fail with 1,600 empty runs. Its release entries
compare release 5.1's hand-off in ``build/handoff-5.1`` with release 5.0's.

The configurations of ``lke_bank_2k`` and ``lke_top_2k`` hold the bad inputs of
``lke_bank_ar`` and ``lke_top_ar``, each run on the large table's folders, but
for three entries that compare with earlier releases (``check-same-netlists``,
``check-views`` and ``compare-releases``). The large-table bank's configuration
adds one of its own, ``table_srams_default_geometry``, in every run: release
3.1's synthesized bank copied over ``lke_bank_2k``'s, which
``check-table-srams`` must fail with ``FAIL  lke_bank holds 4
fakeregfile_128x64, expected 8``.

Row fill
--------

``check-row-fill`` reads a level's final DEF with the LEF of the cells (and of
the bank, at a top), takes every row of the DEF and the placed cells that lie
on it, macros over several rows included, and lists every run of sites that no
cell covers, with its row, its y and its x extent. There is no exemption: the
rows already end at the macros, their halos and the notch, so a site inside a
row must hold a cell, a tap or a fill cell. It fails on any empty run, on a
component that is not placed, and on a file, row, site or master that it
cannot read. On the work build both banks and the tops of releases 3.1, 4.0
and 5.1 pass with no empty site, and release 5.0's top fails with 1,600 runs
of 38 sites (60,800 sites), the rows of its three plain channels. ``make
check-row-fill-tests`` runs it on four small layouts in ``tests/row-fill/``
(written by ``tests/row-fill/make-cases``): the filled one must pass, and one
with a gap inside a row, one with a site left at a row's end and one with an
unplaced cell must fail with their lines. CI runs that target.

The fill stage of ``lke_top_ar_eco`` has guards of its own: it stops on a
signal shape on M1 or M2 inside a channel, unless it deletes exactly the
blockages of the plan's plain channels, and on any empty site after the fill.
The first and last were seen to stop the stage once on a scratch copy, with
the channel boxes stretched into the spine band (120 shapes) and without the
fill command (run record "Release 5.1 row fill").

``lke_top_2k`` runs the same fill stage between its ECO and final stages, which
its level names as the script of its ``fill`` stage
(``lke_top_2k_SCRIPT_fill``). The stage reads the plan of the level itself,
where ``lke_top_ar_eco`` reads that of the level it starts from, so the large
top's final layout has its plain channels filled and ``check-row-fill-top``
holds it to every site.

Bank abstract and netlists of release 5.0
-----------------------------------------

Release 3.1's and release 5.0's banks are both the macro ``lke_bank``, with
outlines of 44.28 and 41.04 um, so a top that read the other bank's abstract
would still link. ``check-bank-abstract`` reads the top's final DEF and the
bank level's final DEF and LEF. It places the bank's outline, from the
DIEAREA of its DEF, at every ``lke_bank`` copy, which must lie inside the top's
die and overlap no other copy and no row of the top. It then moves each of
the bank's signal pins through the copy's placement and orientation and looks
for a wire or via of the top's net on the pin's layer over it. It fails on a
pin that the wiring misses, on a copy with more than 5% of its pins without a
net, on an abstract whose size or signal pins differ from the bank's DEF, and
on an input that is missing or cannot be read. Release 3.1's ``lke_top`` read
against ``lke_bank_ar`` failed with 0 of 91 connections landing in each of its
eight copies (the nearest M3 wire 1.782 um from ``u_bank0``'s ``clk``), and
``lke_top_ar`` against ``lke_bank`` also failed on rows overlapped and on
``u_bank7`` outside the die. A bank narrower than the abstract only widens
the gaps to the rows, so the pin test is the one that catches it.

``check-same-netlists`` compares ``build/lke_bank_ar/synth.v`` with
``build/lke_bank/synth.v`` and ``build/lke_top_ar/synth.v`` with
``build/lke_top/synth.v`` byte for byte. CI runs it after the tops'
placements.

SRAMs and testbench of the large table
--------------------------------------

Release 6.0's large table keeps twice the sets in every bank, the sets with
s[8] = 1 in four more SRAMs. The define ``LKE_LARGE_TABLE`` sets that geometry
in the RTL, the testbench and its reference model, and a level that elaborates
the RTL with it names it in ``B_DEFINES`` (``lke_bank_2k_DEFINES``,
``lke_top_2k_DEFINES``). Every tool that reads the RTL for that level takes the
defines: synthesis, the equivalence reference, the unknown-value check, the
fault runs and sign-off through the level's design description. The defines
also enter the stage stamps, so a change of them lays the level out again. The
command lines that pass them are in ``tools/``.

``check-table-srams`` reads a synthesized, final or flat netlist, finds every
module with the masters of its instances, and counts the SRAM macro
(``fakeregfile_128x64``) under the top module through the hierarchy. It prints
each module that holds the macro directly, and fails unless the count is
exactly the one that the geometry needs, or when the netlist or its top module
cannot be read. ``make check-table-srams`` counts 8 under ``lke_bank`` in
``build/lke_bank_2k/synth.v`` (``TABLE_BANK_NETLIST``), and ``make
check-table-srams-flat`` 64 under ``lke_top`` in
``build/flat/lke_top_2k_flat.v`` (``TABLE_FLAT_NETLIST``), which
``flat-netlist`` writes in the large top's checks. On the large bank's
synthesized netlist it reads:

.. code-block:: text

   == SRAMs of the large table's bank
   reading build/lke_bank_2k/synth.v
     lke_bank: 8 fakeregfile_128x64
   pass  lke_bank holds 8 fakeregfile_128x64, as the table needs
   check-table-srams: PASS

Given release 3.1's synthesized bank
(``TABLE_BANK_NETLIST=build/lke_bank/synth.v``) it fails with ``FAIL lke_bank
holds 4 fakeregfile_128x64, expected 8``, and CI runs it that way as a step
that must fail. Until the large top has been checked,
``check-table-srams-flat`` fails on the missing flat netlist.

``make bench-compare`` holds the testbench at the default geometry to the
testbench of commit b52153a (``BENCH_REFERENCE``), which added the traces of
PARITY_INJECT writes that meet a take in flight. It builds both
testbenches on the work tree's RTL with the build command and options of
sign-off's bench check, runs every run of ``design.json`` with the first
clock's period, and compares the printed lines run by run, leaving out the
simulator's own report lines. It fails on any difference, naming the first line
that differs, and on a build, run or time-out that keeps a comparison from
being made. The builds and logs are in ``build/bench/compare``
(``BENCH_WORK``), and CI runs it. A run with ``THREADS=4`` on the work tree
at commit cf70067, with sign-off runs sharing the machine, ended:

.. code-block:: text

   same  test=expiry: 120 lines alike, BENCH PASS
   same  test=clear: 441 lines alike, BENCH PASS
   new testbench: 12 runs in 40.4 s
   PASS  all 12 runs print the same lines with the testbench of b52153a and of the work tree
   PASS  all 12 runs print the same lines with the testbench of a3fe819 and of the work tree

It was seen to fail on a copy of the testbench with one printed word changed,
given with ``--new-bench`` (run record "Release 6.0 testbench at the large
table", section Comparison at the default table).

``make capacity`` is a report. It runs the testbench's capacity run
(``+test=capacity``) with the simulator of the own checks once at each
geometry, the large one with the define on the simulator's command line, and
prints the figure ``set_full_recirc_pct``, the share of new acquires answered
RECIRC because their set was full. The run is described in the run record
"Release 6.0 testbench at the large table" (section Bank fill and the full-set
figure). The target fails when a run does not pass, prints no figure or
held-lock count, or times out. A run with ``THREADS=4`` on the work tree read:

============================  =======  =====
Figure                        Default  Large
============================  =======  =====
ways a bank                   1,024    2,048
locks held over 8 banks       4,096    4,096
acquires of new locks         2,048    2,048
answered RECIRC, set full     307      59
``set_full_recirc_pct``       14.99    2.88
============================  =======  =====

Clock tree and flat timing
--------------------------

The clock check reads the top's final netlist and the bank's and links the top
through the bank's netlist. Flat timing and the budget check read the flat
netlist, in which ``flat-netlist`` has joined both levels with the SRAM as the
only black box. Each reads the top's SPEF and the bank's SPEF for each bank
instance (``read_spef -path u_bankN``). The committed SDC of each mode is read
as for the built tree, and a driver with loads that carries no parasitics fails
the check. The slow corner is SS and the fast corner FF, both with the kit's
one set of extraction rules.

The clock check reports, for each clock at each corner, the insertion delay
of the top's registers and of the banks' registers, the difference between
their means, and the mean of ``axi_clk`` against that of ``clk``. The mean of a
clock is taken over the registers of both levels. A register at a port is one
that a functional port reaches in one path, at the top or at a bank's pins
(found on the bank alone first). Every such register must lie within 5% of the
period or within 30 ps of its clock's mean, whichever is larger, which is
41.65 ps on ``clk`` (833 ps) and 83.3 ps on ``axi_clk`` (1,666 ps). The scan
ports are left out, because every flop is on a scan path.

The flat timing check times each mode and corner in a session of its own. It
reports the worst slack and the total negative slack of setup and hold for
each, and writes the five worst paths of each check as timing reports and a list
of the ten worst setup and hold paths to ``flat-timing/`` in the top's result
folder (``build/checks/`` or ``build/checks-l6/``). Where the
top's sign-off report holds its own slack for a mode and corner, that figure
stands beside the flat one. The SRAMs inside the banks take the derate of the
bank's constraints, which the top's constraints cannot name, and a session
whose bank constraints derate no library cell fails (seen with the top's
constraints in their place). Paths inside a bank are timed here with the top's
clock tree and the real wires at the bank's pins, which the top's own sign-off,
timed by the bank's Liberty view, does not see.

The top's port budgets count from the register nearest the mean clock arrival.
Flat timing takes that mean over the top's own registers, as the top's sign-off
does, since it reads the banks as macros. Each session prints the reference
register of each clock with the mean, as in this line of release 3.1's run at
SS:

.. code-block:: text

   func SS: reference clk u_gather.deferred_queue[0].u_queue.context_q[114]$_DFFE_PP_/CLK of 2577 top registers, mean 390.9

The banks' registers are left out, because they move the mean 9.8 ps later. In
release 3.0 they made flat timing read +9.1 ps against sign-off's +21.1 ps on
the same release input, a path that never enters a bank. With the top's own
registers that path reads +20.2 ps flat, and release 3.1's layouts read
+16.5 ps flat against +16.2 ps at sign-off. The clock check still takes its means over the registers of both
levels.

Partition budgets
-----------------

``check-budgets`` holds the top's share of each path through a bank pin to the
bank's own port budgets, in every copy, at SS and FF in both modes. It reads the
period T, the uncertainties and the port delays from the bank's constraints, and
it fails when those delays are not counted from the mean clock arrival. M_early
and M_late are the mean early and late clock arrival over the copy's registers
at the corner, and the shares are:

- input, max: the latest arrival at the pin's first cells in the copy less
  M_late, at most the input's maximum delay;
- input, min: the earliest arrival there less M_early, at least the input's
  minimum delay;
- output, max: T + M_early - U_setup less the setup required time at the pin's
  driver, at most the output's maximum delay;
- output, min: M_late + U_hold less the hold required time at the driver, at
  least the output's minimum delay.

The required time at an output is read from the top's side of the net alone, so
it keeps the flat timing's common-path credit. A pin held constant in a mode
(``scan_en``) is listed and not counted as a pass. The check writes a table of
every pin to ``budgets/budgets.csv`` in the top's result folder and the worst
share of each side per copy to ``budgets/budgets.txt``.

SRAM clock gates
----------------

In release 3.1 the read and write clock of each of the bank's four SRAMs pass
a clock gate of their own. ``check-sram-gates`` reads the bank's final netlist
and traces each SRAM clock pin (``rclk`` and ``wclk`` of every
``fakeregfile_128x64``) to the cell that drives it. It fails unless that cell
is a clock gate of drive x4 or more, the gate drives that pin alone, and the
gate's test enable follows ``scan_en`` through buffers and an even number of
inverters. It names each pin that fails and why. ``make checks`` runs it. It
was seen to fail on release 3.0's bank, whose SRAM clock pins are driven by
buffers, and on a netlist in which one gate's test enable was moved to another
net.

``make report-gating`` shares the same tracing and reports, for each level's
final netlist, the registers whose clock passes a clock gate through buffers
and inverters, the clock gates, and the SRAM clock pins behind a gate. The
spare flops count as registers. It fails only when a netlist cannot be read or
holds no registers.

=====  ===================================  ============  =================
Level  Registers behind a gate              Clock gates   SRAM clock pins
                                                          behind a gate
=====  ===================================  ============  =================
bank   1,488 of 1,832 (81.2%)               44            8 of 8
top    908 of 2,678 (33.9%)                 32            none in the top
=====  ===================================  ============  =================

In release 3.0 the bank had the same registers behind gates, 36 gates and none
of its 8 SRAM clock pins behind a gate.

``make lke_bank-sram-clocks`` reports how the SRAM clock pins line up with the
register tree on the routed bank, or on the stage that ``SRAM_CLOCK_STAGE``
names. It times SS and FF in a session each and gives, at each corner, the
registers' spread and mean clock arrival (the SRAMs left out), each SRAM clock
pin's arrival against that mean with its rising edge and driver, the worst
setup slack of the read paths from the SRAM outputs and the worst hold slack of
the SRAM inputs. The reports are
``build/lke_bank/reports/sram_clocks.STAGE.CORNER.rpt``, with the worst paths in
``sram_clocks.STAGE.CORNER.paths.rpt``. It judges nothing. The clock tree stage
itself fails where no tree net brings an SRAM pin within 10 ps of the
registers' mean at SS. On release 3.1's routed bank it reads:

=======================================  ==================  ==================
Figure                                   SS                  FF
=======================================  ==================  ==================
registers' clock arrival                 203.7 to 226.1 ps,  115.6 to 126.9 ps,
                                         mean 210.4 ps       mean 121.5 ps
SRAM clock pins against the mean         -5.5 to -0.4 ps     -11.1 to -6.0 ps
SRAM clock pins' rising edge             76.5 to 77.7 ps     33.6 to 34.6 ps
=======================================  ==================  ==================

With the flow's own parasitics the read paths keep +108.4 ps of setup at SS
(+111.3 ps at sign-off, against release 3.0's +88.1 ps), and the SRAM inputs
+23.4 ps of hold at FF (release 3.0: +23.1 ps).

Light load
----------

``make power-light`` runs sign-off's power and drop checks on the testbench's
run ``test=latency``, which sends one request at a time, on the bank once and
then on each top (``make power-light-bank``, ``make power-light-lke_top`` and
``make power-light-lke_top_l6``). It writes a copy of each level's sign-off
configuration with that run as the power workload to ``build/power-light/``,
runs only the power and drop checks with it, and keeps the logs there and the
reports in ``build/signoff/light-lke_bank_lp/``,
``build/signoff/light-lke_top_lp/`` and ``build/signoff/light-lke_top_l6/``.
Sign-off counts a hardened block at the top with the figure of a whole
sign-off run only, so each top's copy states the bank's light-load figure as
the bank's macro power. The target fails when a top's copy lacks that figure
or the workload, or when a level's power check fails. Without that figure the
top's run counted the spine alone (5.17 mW).

==========  ==========  ======  ==========================
Level       Power       Drop    Run
==========  ==========  ======  ==========================
bank        16.39 mW    0.098%  ``light-lke_bank_lp``
lke_top     136.32 mW   0.746%  ``light-lke_top_lp``
lke_top_l6  136.45 mW   0.655%  ``light-lke_top_l6``
==========  ==========  ======  ==========================

The light-load figure is the project's own and has no limit. The power check
passes when the run's activity covers at least 95% of the pins and the run's
clock period matches the mode's, and the drop check holds each level to its
share of the drop, 0.6% in the bank and 2.4% at the top, as on the workload.

Floorplan checks
----------------

``make lke_bank-check``, ``make lke_bank_ar-check``, ``make
lke_bank_2k-check``, ``make lke_top-floorplan-check``, ``make
lke_top_l6-floorplan-check``, ``make lke_top_ar-floorplan-check`` and ``make
lke_top_2k-floorplan-check`` hold each level's placed DEF to its floorplan
targets. A bank's check reads its level's entry of
``flow/lke_bank/floorplans.json`` and holds the die to the plan's sites, rows
and ring, and every SRAM to its halo on each edge (2.16 um on both for
``lke_bank``, 1.08 um on the pin edge and 0.54 um on the south edge for
``lke_bank_ar`` and ``lke_bank_2k``). It was seen to fail with
``lke_bank_ar``'s plan given 760 sites: ``FAIL  die 41.040 x 86.400 um is the
plan's 42.120 x 86.400 um``. It also holds the floorplan script's cap on the
starting utilization to 64% and the placed cells within 5 points of it, or
under it for ``lke_bank_2k``. The requirement's 54% is not met: the mended
banks start at 62.44% and 61.22% (Release history, section Lock mends).

The bank's plan also gives its SRAM columns (two unless given) and the halves
of the table that they hold, in order from west to east (``gen_way`` unless
given). ``lke_bank_2k`` has four columns, the lower half's SRAMs
(``gen_way``) in the west pair and the upper half's (``gen_upper.gen_way``)
in the east pair. The SRAM in the west column of a pair is mirrored (FN) so
that its pins face the pair's channel, and the check holds the macros to the
following:

- as many columns as the plan gives, the outer columns against the core's
  edges, and every SRAM in the tiers below the core's north edge;
- each pair of columns holding the SRAMs of its half and no other;
- neighbouring pairs back to back, with no gap between them;
- each channel between the pin edges of a pair at the plan's width
  (``channels_um``), where the plan gives one;
- the die's width a whole number of steps of the top's column grid of
  0.432 um (``column_grid_um``), where the plan gives it;
- no pair of M5 straps over the pin edge of an SRAM in R0, because the vias
  from the straps to the macro's M4 bars break the M4 rules on that edge;
- the signal pins in the order of ports that the floorplan script sets
  (``set order``), west to east and each bus from bit 0.

The check prints the width of each channel. On the placed banks of releases
3.1 and 5.0 (two columns, one half) it read 25.400 and 23.240 um and passed.

``make BANK-global-route`` is a report for sizing a bank's channels before its
outline is fixed. It runs on the placement alone, so a channel width can be
tried without the clock tree and the later stages. It routes the placed bank
globally with the route stage's SRAM blockages and layer adjustments, letting
the router go on through congestion, and prints the worst setup and hold slack
on the global routes, the width of each channel between the SRAMs' pin edges,
and the overflowing gcell edges of each region. The regions are each channel,
the south rows below the SRAMs, and the area over the SRAMs, and an edge counts
in the region that holds its centre. The report is
``build/BANK/reports/place.congestion.rpt`` and the picture, with the
overflowing edges boxed in red, ``build/BANK/place_congestion.png``. The
session stops with an error when it cannot read every entry of the congestion
report.

The top's check reads the plan of its level from
``flow/lke_top/floorplans.json``, the same entry that the floorplan script
reads, and fails when the plan itself is inconsistent (two banks in one place,
a column without a bank, a bank in the notch, or the notch not east of the pin
channel). On the DEF it holds:

- the outline to an L with one inner corner and the notch at the southeast,
  the notch's share of the bounding box within the plan's range (14.3% to 20%
  for ``lke_top``, ``lke_top_ar`` and ``lke_top_2k``, 27% to 28.5% for
  ``lke_top_l6``), the notch to the south row of the plan's notch columns,
  and, where the plan gives one, the L (box less notch) to its largest area
  (39,000 um2 for ``lke_top_ar``);
- every bank to the plan's column, row and orientation, the columns in the
  plan's order, and every channel between banks to at most 12 um;
- the spine band to the plan's height, rounded up to whole rows;
- the notch free of cells and wires, with every routing layer obstructed over
  it, and no signal pin on its edges;
- the acquire pins on the north edge and the release pins on the south edge
  within the pin channel, and the AXI4-Lite, clock, reset and scan pins on the
  west edge within the spine band;
- signals and clocks on M7 and below, the supply mesh up to M9, and the cells
  at most 60% of the L less the banks, fill cells left out.

``lke_top_ar_eco`` has no placement of its own, so ``make
lke_top_ar_eco-floorplan-check`` holds its final DEF to the plan of
``lke_top_ar``. Before fill cells were left out of the utilization, that check
read 85.0% on the filled layout and failed. ``lke_top_2k`` has a placement and
a plan of its own, release 5.0's five columns with its plain channels blocked,
so its check reads its own placed DEF.

The check of ``lke_top_l6`` was seen to fail with ``u_bank5``, planned MY,
turned to R0 in the placed DEF, and that of ``lke_top_ar`` with the plan's
largest L lowered to 38,000 um2 (``FAIL  the L (box less notch) is 38935 um2,
at most 38000 um2 planned``). Both top checks, like the bank's, also trace
every scan chain from ``scan_in`` to ``scan_out`` through the flops and, at
the top, through the banks' chains, and hold it to the scan targets:

- as many chains as ``scan_in`` has bits in the level's RTL, each running from
  its ``scan_in`` to its ``scan_out``;
- every scan flop, and at the top every bank chain, on exactly one chain, and
  no plain flop left;
- the chains of one clock within 10% of each other in length;
- at the top, chains 0 to 15 on ``clk`` and the ``axi_clk`` flops only on
  chain 16, as the placement script stitches them.

Each of these items was seen to fail on a copy of a placed DEF with one scan
input moved to another chain, a scan output cut, 60 flops moved from one chain
to the next, a flop turned into a plain one, or the clock nets of two flops of
different clocks swapped. ``check-scan-chains`` applies the same items to a
routed DEF, and was seen to fail on a copy of release 1.0's final DEF with one
chain cut, with the chains given to the wrong clocks, and with a gap in the
chain numbers.

Hand-off checks
---------------

``make handoff`` writes release 3.1's hand-off from ``build/lke_top`` and
``build/lke_bank`` to ``build/handoff/``, and then release 4.0's from
``build/lke_top_l6`` and the same bank to ``build/handoff-4.0/``, with its work
files in ``build/handoff-4.0-work/``, then release 5.0's and release 5.1's
(``build/handoff-5.0/``, ``build/handoff-5.1/``). It runs the checks of each hand-off
before it writes that hand-off's ``MANIFEST.txt``. ``check-views`` times the top's Liberty views at SS, TT and
FF in a wrapper, one corner a session, and compares the worst setup and hold
slack of every port arc of each interface with flat timing. The limit is 5 ps,
and release 2.0's hand-off came within 2.6 ps (``acq0_rsp_data[7]``).
``check-gds-blocks`` checks that the top's GDS holds the bank's layout, with as
many shapes and the same extent as the bank's own GDS, and one instance of it
at every place and in every orientation that the top's DEF gives.
``check-views`` was seen to fail on every arc when the SS view was compared at
FF, and ``check-gds-blocks`` on a DEF that gave ``u_bank7`` the wrong
orientation and on a GDS whose bank cell was empty.

``compare-releases`` then writes ``changes.txt`` in each hand-off. Release 4.0's
compares both levels with release 3.1's hand-off in ``build/handoff``, which
must be complete, and takes release 3.1's power figures from the same reports
as release 3.1's hand-off. The rest of this paragraph describes release 3.1's,
in ``build/handoff/changes.txt``. For the top and
for the bank it gives the pins in the LEF and in the pin table, the outline and
obstructions, and the port timing arcs of the Liberty views at each corner
against release 3.0's hand-off in ``build/release-3.0/tree/build/handoff``,
with every arc that moved by more than 1 ps, largest first. It then sets the
power figures of both releases' sign-off reports side by side at each level:
the total, macro, clock, sequential, combinational, internal, switching and
leakage power and the static drop. Release 3.1's reports are
``build/signoff/lke_bank_lp/report.json`` and
``build/signoff/lke_top_lp/report.json``, and release 3.0's are those of
``build/release-3.0/tree/build/signoff/``. ``make release-3.0`` builds that
hand-off and those reports, and ``make handoff`` fails while the hand-off is
missing or has no manifest. The comparison fails when a file is missing, a
section cannot be read, or a report is missing or lacks one of the power
figures. It was seen to fail on a truncated Liberty view, a LEF without
obstructions and a missing pin table. Release 3.1 is laid out anew from the
RTL, so its hand-off has no GDS comparison. That comparison, layer by layer
with only metal and via layers allowed to differ, is made for a metal-only
release (``HANDOFF_METAL_ONLY``).

Release 5.1's ``changes.txt`` also holds ``scripts/compare-fill``
(``HANDOFF_FILL``), since only fill cells may differ from release 5.0. It
compares both tops' final DEFs section by section: every section but the
components and blockages must be equal, every component of release 5.0 must
keep its master, place, orientation and status, every added one must be a fill
cell inside a deleted blockage and overlap no other, and only placement
blockages may be deleted. It compares the GDS layer by layer, through the whole
hierarchy and as an XOR of the flattened top: a layer may change only where
the fill cells draw, and only inside the channels, with exactly the shapes of
the added cells, and no layer may lose a shape. The one exception is the layer
that holds the DEF's placement blockages (31/0, which the layer map leaves
unnamed), which may lose exactly the deleted ones. It compares every other
file of both hand-offs byte for byte, and the flat netlist without its header
comment, which names the build folders. It was seen to fail on a cell moved by
one site, a fill cell added in the spine band, an extra M2 shape in the GDS, a
truncated Liberty view, a changed cell of the flat netlist, and two overlapping
fill cells. It takes about three minutes, most of it in the XOR.

``make pin-order`` writes the pin tables. It fails on a port bit without a pin,
a pin on a notch edge or two pins that overlap on one layer, and was seen to
fail on a DEF copy with each of these. ``make flat-netlist`` fails on a missing
netlist, a module defined twice or a cell that is neither a kit cell, a module
nor the SRAM, and was seen to fail on each.

Reuse of a released level
-------------------------

A level that a release reuses must be the level that an earlier release
handed off. Files that carry a date or a generating tool's line cannot be
equal byte for byte after a rebuild, so two checks compare by content and
name every difference.

``check-same-bank`` is part of release 4.0's hand-off. It compares
``build/handoff-4.0/lke_bank/`` with ``build/handoff/lke_bank/`` and fails
unless release 3.1's hand-off is complete and every file is equal byte for
byte, apart from the columns ``u_bankN_x_um`` and ``u_bankN_y_um`` of
``lke_bank_pins.csv``, which place the pins of each copy in the release's top.
The other columns of that file must be equal too. It prints how many files it
found equal and how many columns it left out.

``make check-reuse`` compares the built bank and the built five-column top
with a released hand-off (``REUSE_HANDOFF``) and that release's sign-off folder
(``REUSE_SIGNOFF``). ``REUSE_BUILD`` names the release's build folder, whose
final DEF the hand-off lacks. All three default to the clone that ``make
release-3.1`` builds from release 3.1's commit. For each level
(``make check-reuse-lke_bank``, ``make check-reuse-lke_top``),
``scripts/compare-reuse`` compares the netlist, the final DEF, the SPEF, the
bank's LEF and Liberty views at each corner, the GDS layer by layer and shape
by shape through the hierarchy, and the sign-off report figure by figure. The
top's LEF and Liberty views are written by ``make handoff`` and not by the
top's build, so they are not compared. Date and generating-tool lines, time
stamps in the GDS headers, and in the sign-off report the run times, item
order, the report's own folder, a lock check where neither run found a locked
file missing or changed (the lock may have grown, or stood beside one run
only), and the digest of another level's sign-off report, which that level's
own comparison holds, are the only differences allowed, apart from those of
a byte-equal synthesis below, and each is named. Any other
difference, or a file that is missing or cannot be read, fails the level. The
reports are ``build/reuse/lke_bank.txt`` and ``build/reuse/lke_top.txt``. The
check was seen to fail on a copy of release 3.1's bank hand-off in which one
value of the SS view and the M2 layer of the GDS had been changed. It named the
Liberty line with its group, the M2 layer and the first GDS record that
differs (``build/reuse-bad/lke_bank.txt``). It was also seen to fail on a copy
of a bank report whose lock line counts one missing file.

Where ``REUSE_BUILD`` is given, ``compare-reuse`` also compares the level's
synthesized netlist with the release's (``--synth``), byte for byte, and names
the result. Where the two are equal, three more differences of the sign-off
report are allowed, because they follow from new text of the RTL and bench that
left the netlist unchanged. They are the digests of the RTL and bench files
under ``inputs`` and the coverage and mutant results, and each is named with
that cause. Where the netlists differ, these stay differences, and the netlist
itself is one. The check was seen to fail on a synthesized netlist with one
changed cell. Sign-off's note on the size of the build folder, which leaves its
large files out of the fault copies and depends on what else the folder holds,
is allowed in any case.

Drop margin of the bump maps
----------------------------

``make lke_top-ir-margin`` and ``make lke_top_l6-ir-margin`` run sign-off's
drop check on a top's routed layout with the bumps of its map's pattern on
coarser square arrays, 40 and 50 um. For each pitch the early drop script
writes the bump map and its feed points to ``build/ir-margin-TOP/PITCH/``, a
copy of the top's sign-off configuration there takes those feed points as its
power sources, and ``signoff run --only ir`` writes its report to
``build/signoff/ir-margin-TOP-PITCH/``. The target prints each pitch's drop
and verdict. It is a report of the margin that the bump map leaves, and a
failing pitch does not fail the target. The figures are given in the
Top-level floorplan and power grid document for each top.

