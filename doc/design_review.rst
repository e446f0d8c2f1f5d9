Design review
=============

The plan was reviewed against the requirements before design work began. Each
reviewer worked concrete cases through the plan and reported only faults that
a failing case showed. The table keeps each finding, the fix that went into the
specification, and the test or run that covers it. A second reading of the plan
later added cases S1 to S5, and the protocol models found M1 and M2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two operations on different locks of one set, one cycle apart, both see
       the last free way, and the second overwrites the first. Two back-to-back
       parks into a wait list holding 31 waiters both see room.
     - serious
     - The compare stage forwards registered writes of older operations, and
       the decide stage merges the registered result of the operation just
       ahead as a one-cycle loop.
     - Bench run ``r1``; bank pipeline model (the variant without the merge
       gives the counterexample).
   * - R2
     - Equal key hashes on two ports in one cycle stall each other forever.
     - serious
     - Only the oldest of several matching port heads issues; heads of the same
       cycle are ordered by port. The compared bits include ``h[2:0]``.
     - Bench run ``r2``; no-progress watchdog in every run; bank pipeline model.
   * - R3
     - A deferred-grant queue of eight entries throttles the acquire ports below
       2.8 operations per cycle, and a queued grant can wait without bound
       behind a port that issues every cycle.
     - serious
     - A 16-entry queue per acquire port, issue only while its free space covers
       the releases in flight, and an empty issue slot for each queued grant
       without a response slot.
     - Bench runs ``workload`` (FIGURE ops_per_cycle) and ``r3``; queue
       assertions in the RTL; bank pipeline model.
   * - R4
     - A port accepts a transfer at the edge where its reset takes effect.
     - serious
     - Each ready is its registered value ANDed with the reset register of every
       domain behind the port.
     - Bench run ``resets``.
   * - R5
     - A parity error or a core reset in mid-traffic makes packets retry
       forever.
     - serious
     - A release of a free or foreign lock gets GRANT. A failing way is rewritten
       as lost and recovered by its lock's release. Parity errors can be
       injected through PARITY_INJECT.
     - Bench runs ``parity`` and ``resets``.
   * - R6
     - The top's share of the static drop limit cannot be met with bumps 50 um
       apart and one feed point each.
     - serious
     - The limit is split 2.2% for the top and 0.8% for the bank. The bump map
       is set from an early drop analysis of the floorplanned top.
     - Early drop analysis of the top floorplan; the sign-off drop check at both
       levels.
   * - R7
     - A full-width key hash ahead of the port buffer misses the release input
       budget.
     - serious
     - The hash has three XOR2 levels, and the request pins face the channels
       next to c2 where repeaters can stand.
     - Placed timing of the top from ``acq*`` and ``rel*`` to the port buffers;
       the sign-off timing and port-budget checks.
   * - R8
     - The scoreboard hold time was counted as 9 cycles instead of 7.
     - minor
     - The specification states the 7-cycle hold, and the testbench measures
       throughput at the chosen size.
     - Bench run ``workload`` (FIGURE ops_per_cycle, SB_PEAK).
   * - S1
     - A RELEASE on ``rel0`` loses to newer ACQUIREs of the same key on ``acq0``
       forever, because a rotating priority returns to ``acq0`` every time the
       lock frees.
     - serious
     - An age order between port heads: only the oldest head with a matching
       hash may issue.
     - Bench run ``r2`` (starvation case); bank pipeline model.
   * - S2
     - After a parity error the failing way is freed while its owner is still
       inside the locked section, so a second packet is granted the same flow.
     - serious
     - The failing way is kept as lost, not free. Acquires that miss in that set
       get RECIRC until a release recovers the way.
     - Bench run ``parity``; lock protocol model.
   * - S3
     - The final RECIRCs sent to 32 waiters after a parity error overflow the
       deferred-grant queue.
     - serious
     - Waiters are no longer purged. They stay parked and get DEFERRED through
       the normal release path, which the queue's throttle already covers.
     - Bench run ``parity``; lock protocol model.
   * - S4
     - A core reset alone drops an AXI4-Lite ready between clock edges, so the
       master and the slave can disagree about a handshake.
     - serious
     - Readies are ANDed only with reset registers clocked by the port's own
       clock, and the AXI4-Lite readies depend on the AXI4-Lite reset alone.
     - Bench run ``resets``.
   * - S5
     - A malformed request is answered RECIRC every time, so its packet loops.
     - serious
     - A malformed request is counted and processed by its port.
     - Bench run ``parity`` (malformed requests) and ``axi`` (counter).
   * - M1
     - A parity upset in a free way leaves a lost way that no release recovers,
       so every new lock of that set gets RECIRC forever. Found by the lock
       protocol model after the fix of S2.
     - serious
     - A lost way expires once no packet can still hold its lock (16,384
       cycles), and a release that misses its lock hands it to its waiters.
     - Bench run ``parity`` (expiry cases); lock protocol model.
   * - M2
     - Two upsets in one set: the second lost way is recovered by another
       lock's release, the first expires, and a lock granted between the two
       errors is then held with no entry, so it can be granted twice. Found by
       the lock protocol model.
     - serious
     - Each parity error restarts the expiry time of every lost way of its set.
     - Lock protocol model (configuration with the restart); assertions in the
       bank.

Release 1.1 plan
----------------

The plan of release 1.1 (specification, Release 1.1: counter clear) and the
interface document's Counter clear section were read once by a reviewer who
had only those two documents. The reviewer worked cases cycle by cycle and
reported C1 to C8. The bench run ``clear`` was written from the corrected
interface document by an engineer other than the RTL's author. It then found
that SB_PEAK follows the scoreboard occupancy one cycle later than the
document said, which C5 records. The fault runs are copies of the patched RTL,
each with one deliberate fault, run against that bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``axi_rst_n`` falls in the last ``axi_clk`` cycle before B. The
       document said both that nothing is cleared and that the clear acts,
       and gave no rule near the edge.
     - serious
     - The interface states that the slave enters reset at the first
       ``axi_clk`` edge after the fall. If that edge is before B, nothing is
       cleared. If it is B itself, ``s_axi_bvalid`` stays low but the clear
       acts. A fall inside an edge's setup and hold window may take effect at
       either edge.
     - Bench run ``clear``: writes cut by an AXI4-Lite reset at seven points.
       The fault run with ``counter_clear`` left out of the AXI4-Lite reset
       fails.
   * - C2
     - The size table's "an inverter for the OR2 gates" reads as the
       complement of the pulse on the OR2 gates, which would hold every
       counter in reset.
     - serious
     - The plan names the pins: QN of the pulse register on the 21 AND2
       gates, and the true pulse from an inverter on the 11 OR2 gates.
     - Sign-off's equivalence check of the ECO's netlist with the synthesized
       patched RTL. The bench on the final netlist (gatesim).
   * - C3
     - The core reset register reaches ``counter_clear`` through the copied
       STATUS decode, a ``clk`` to ``axi_clk`` path that the plan left out.
     - minor
     - The plan lists both crossing paths and how each is timed.
     - Sign-off timing of the ECO's top in both modes. Worst path into
       ``counter_clear`` +306.5 ps setup at SS, from the core reset register
       (ECO stage timing, run record "Release 1.1 counter clear as an ECO").
   * - C4
     - It was not said whether a write whose B is the edge at which the core
       leaves reset clears.
     - minor
     - The write clears only if the core left reset before B.
     - Bench run ``clear``: core resets with B from two edges before to two
       edges after the core leaves reset, and writes during the reset.
   * - C5
     - "The occupancy at the time of the clear" admits two readings of
       SB_PEAK after a clear.
     - minor
     - SB_PEAK is defined by edges. The bench then showed that SB_PEAK follows
       the occupancy a cycle late, so after edge B+2+k it holds the largest
       occupancy of the cycles that begin at B+1 to B+k. The document was
       corrected to the RTL, whose SB_PEAK has this lag in release 1.0 too.
     - Bench run ``clear``: clears at rest with issues from B-6 to B+3.
   * - C6
     - The counting edge of ACCEPT_COUNT, REQUEST_ERROR_COUNT,
       RELEASE_ERROR_COUNT and PARITY_ERROR_COUNT was not given, so an event
       near the clear could be expected either side of it.
     - minor
     - The interface gives the counting cycle of each counter.
     - Bench run ``clear``: 780 planned events, every counter with events at
       B+1, B+2 and B+3. Fault runs with the clear one cycle early or late
       fail.
   * - C7
     - A read that races the clear had no defined value.
     - minor
     - A read returns the value after the ``clk`` edge before the edge at
       which ``s_axi_rvalid`` rises.
     - Bench run ``clear``: 434 counter reads checked at that edge, with
       ``s_axi_rvalid`` at B+2 and B+4 among them.
   * - C8
     - A write of bits 1 and 3 with a parity error in the clear's cycle leaves
       STATUS bit 1 set and PARITY_ERROR_COUNT at 0, which a bench might flag.
     - minor
     - The interface gives the edge at which bit 1 clears (B+1) and states that
       this outcome is correct.
     - Bench run ``clear``: parity errors at B to B+3 with bits 1 and 3. The
       fault run in which the clear also clears the parity bit fails.

Release 2.0 spare-cell plan
---------------------------

The spare-cell plan (specification, Spare cells) was read once by a reviewer
who had only that section and the interface document, before the reach
estimate existed. The reviewer reported P1 to P18. The plan was then changed as
below, and the layouts of release 2.0 were built from the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan did not say how a used spare flop gets its clock, and one group
       held the ``axi_clk`` slave with the ``clk`` core registers.
     - serious
     - The AXI4-Lite slave and the core registers are separate groups, and the
       slave has two clusters among its ``axi_clk`` registers. A used flop's
       clock pin joins the nearest leaf net of its clock, and the change times
       the new sink.
     - ``make check-spares``: clusters per group. ``make spare-reach``: a
       crossing row from ``axi_clk`` to ``clk`` with the phase window.
   * - P2
     - A spare flop has no reset, and a reset bit with an enable used up the
       cluster's only AND2, mux and inverters.
     - serious
     - The plan states that a used flop takes its reset as a synchronous term on
       D, as the design's registers do. A third inverter, a NAND3, a NOR3 and a
       TIEHI were added to the mix.
     - ``make check-spares``: the count of each kind and master.
   * - P3
     - A used spare flop was neither stitched nor declared non-scan.
     - serious
     - It stays off the chains with scan-enable and scan-in tied low, a non-scan
       cell. The plan states the cost.
     - ``make check-scan-chains``: no spare flop on a chain.
   * - P4
     - Flops without dont_touch could be removed by a clean-up step.
     - serious
     - Not taken: the tree builder stops on a flop with dont_touch. No stage
       removes unloaded cells, and the check finds every spare flop.
     - ``make check-spares`` on the final netlist and DEF.
   * - P5
     - The top's 40 um bound was asserted, not derived, and registers in the
       channels are the farthest.
     - serious
     - The bound is derived from the band and from the registers in the
       channels, which stay free of spares because they carry the top's wires.
     - ``make check-spares``: the farthest register of each kind against the
       bound.
   * - P6
     - The timing argument took twice the distance only, SS setup only, and
       gave no slew, hold or crossing figure.
     - serious
     - ``make spare-reach`` takes 1.5 times the bound for each wire and reports
       SS setup and slew, FF hold, and the crossing between the clocks.
     - ``make spare-reach``, which fails on a negative slack or a slew over the
       limit.
   * - P7
     - The mix had no constant 1, no three-input term and too few inverters.
     - serious
     - TIEHIx1, NAND3x1, NOR3x1 and a third inverter were added.
     - ``make check-spares``.
   * - P8
     - No revision in the ID register can be set in metal.
     - serious
     - Not taken: it needs an RTL change, and release 2.0 keeps release 1.1's
       function. The plan states it.
     - none
   * - P9
     - Cutting one input from a tie net may cut others behind it, and pin
       access and antennas were not addressed.
     - serious
     - A change routes the tie net again with the inputs that stay tied. Pin
       access is not reserved, which the plan states.
     - the change's own sign-off (routing, antenna and drc checks)
   * - P10
     - Used spares were not tracked, and the kinds did not name the drive.
     - minor
     - The kinds name the drive where a kind has two (inv2, buf2, buf4). A
       change lists the spares it used. A bank change takes the same spares in
       all eight copies.
     - ``make check-spares``
   * - P11
     - The counts mixed spares and tie cells, and the distinct count was not
       given.
     - minor
     - The table gives spares and tie cells apart, and the distinct count.
     - ``make check-cells``: spares on their own line.
   * - P12
     - "RVT leaks least" is wrong in this kit.
     - minor
     - The reason given is that a spare times like the logic around it.
     - none
   * - P13
     - The cluster row was described as starting at its centre.
     - minor
     - The row is centred on its centre, so every spare lies within 3.1 um of
       it.
     - ``make check-spares``
   * - P14
     - The utilization figures mixed bases.
     - minor
     - Both figures are on the rows, with and without the spares.
     - placement log of each run
   * - P15
     - "Follow the data flow" described a placement by register position.
     - minor
     - The plan says that the clusters follow the placed registers, grouped by
       the data flow.
     - none
   * - P16
     - The leakage table's contents were not defined.
     - minor
     - The table gives each level's total at TT and SS and its share of the
       level's leakage.
     - ``make spare-reach``
   * - P17
     - No spare pins between the spine and the banks.
     - minor
     - Not taken: the pins of both levels stay as released. The plan states it.
     - none
   * - P18
     - The fallback for paths with little slack was misleading.
     - minor
     - The plan says that such a change may not close in metal alone and points
       to each endpoint's slack in the sign-off reports.
     - none

Release 2.1 plan
----------------

The plan of release 2.1 (specification, Release 2.1) was read once by a
reviewer who had only that section, the interface document and the section
Spare cells. The first runs of the change stages had been made to find the
spares and nets that the plan names; the release's clean run came after the
reading. The reviewer reported R1 to R13, and the plan was changed as below.
The targets named under "Covered by" are those of release 2.1's commit 8a42c7e,
which ``make release-2.1`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan did not say how the changed levels are held equal to the
       patched RTL: the spare flop's name and inverted output, the scan stitch,
       the unused spares, the top with the new bank, the layout against the
       netlist.
     - serious
     - A row of the size table names sign-off's ``equiv`` and ``rtl`` checks
       with the scan enable held at 0, and ``drc``, ``lvs`` and ``routing`` for
       the layout. The top's sign-off reads the changed bank's views and GDS.
     - sign-off of ``lke_bank_eco`` and ``lke_top_eco``: equiv, rtl, lvs
   * - R2
     - Scan: no chain lengths, the eight copies of the bank, the inversion of
       each grown chain, shift timing of the two new links.
     - serious
     - A section Scan after the change gives the bank and core chain lengths,
       the inversion and the checks; the project has no ATPG patterns.
     - ``make scan-shift`` and ``make check-scan-chains`` in ``make
       checks-2.1``; sign-off's shift mode
   * - R3
     - The top's split of 31 nets was wrong (9 new nets, 6 tie nets).
     - minor
     - The nets of both levels are listed by group: 22 existing and 9 new at
       the top.
     - ``change.nets.txt`` of each change stage
   * - R4
     - The allowance of two freed nets was not derived, nor what happens beyond
       it, nor their timing.
     - minor
     - The plan gives the first runs' figures, the five rounds, the failing
       goal beyond two, the freed nets in the timing table, and that the bank
       counts once.
     - sign-off goal ``nets_rerouted``; ``make lke_bank_eco-paths``
   * - R5
     - The bounds were given from the stamp, not from R, and the period
       registers' widths were missing.
     - minor
     - The plan gives the widths and how the bounds stand from R. The wrap at
       2^31 cycles is not simulated (the bench cannot reach inside the bank).
     - bench ``expiry``: probes at R + 29,999 and R + 32,768, after a restamp
   * - R6
     - The function check's 2,048 read as the 11-bit prescaler; the net was not
       shown to be a cut; the INVx1's input was not given.
     - minor
     - Reworded (1,024 values of the old prescaler, in and out of reset); the
       stage stops on a shared gate other than a buffer or an inverter; the
       INVx1 is on the INVx2 and its path is in the timing table.
     - the change stage's own checks; ``equiv``; ``make lke_bank_eco-paths``
   * - R7
     - The reset nets and their polarity were not named.
     - minor
     - Both are named with their polarity.
     - ``equiv``
   * - R8
     - Distances measured to the mean of the joined pins; no slew or load check
       of long wires; address bits grouped by index.
     - minor
     - Sign-off's electrical check holds the new nets' slew and load. The
       grouping stays: four NAND3 need four clusters whatever the grouping,
       and the slave has two.
     - sign-off ``electrical``; ``make lke_top_eco-paths``
   * - R9
     - Rows were missing from the timing table, the +63 ps hold was below the
       estimate, and the read data's old next state crosses from ``clk``.
     - minor
     - Rows added; the hold explained; the crossing paths' least setup slack
       is given and checked.
     - ``make lke_top_eco-crossings``, ``make lke_bank_eco-paths
       lke_top_eco-paths``
   * - R10
     - Only the changed nets were timed; the bank's views and the new sink
       were not covered.
     - minor
     - The plan states that sign-off times every path of both levels with the
       changed bank's views, and the own flat timing both levels together.
     - sign-off ``slack``; ``make flat-timing`` and ``make check-clock-tree``
       in ``make checks-2.1``
   * - R11
     - The spares check's rules after a change, the coverage left for the next
       change and the dont_touch handling were not given.
     - minor
     - Stated in Scan after the change: free spares held as before, used ones
       listed, the distances to free spares, dont_touch lifted per edit and set
       again by every stage.
     - ``make check-spares`` in ``make checks-2.1``
   * - R12
     - DRC, LVS and antenna were not listed, and "fill" was unclear.
     - minor
     - Listed in the size table; fill means the filler cells, and the kit has no
       antenna rules.
     - sign-off ``drc``, ``lvs``, ``routing``
   * - R13
     - "Read pending" was not defined, and the change is right only if it is
       low whenever the read data holds.
     - minor
     - Defined: high for the one cycle after the AR handshake, when alone the
       read data loads.
     - ``equiv`` and ``rtl``

1.2 GHz grade plan
------------------

The limits and plan of the 1.2 GHz grade were first read by one reviewer
against the requirements, hunting faults in the budgets, at the limits and at
the mode changes, before the limits were fixed (S1 to S5). The plan in the
specification (1.2 GHz grade) was then read once by a fresh reviewer who had
only that section, the interface document and the requirements, before the
first placed run. That reading gave G1 to G17, and the plan was changed as
below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - S1
     - Port budgets scaled with the period (44%, 55% and 49.5%) gave the engine
       time that the stages outside never gave: 352, 440 and 792 ps outside
       instead of 400, 500 and 900 ps.
     - serious
     - The port delays stay 400, 500 and 900 ps, and the grade is 1.2 GHz, where
       the acquire and release inputs need about 60 ps.
     - sign-off ``timing`` port budgets and ``slack`` of ``lke_top_fast``; the
       class table of the run record "1.2 GHz grade closure"
   * - S2
     - A netlist synthesized harder for 833 ps would start above 54% in the
       kept outline.
     - serious
     - The outline stays, and the bank's floorplan keeps its core and fails above
       54%. At the default effort the netlist started at 54.04%; synthesis at
       its highest effort starts at 53.45%.
     - floorplan stage of the bank; ``make lke_bank-check``; final utilization
       in the run record
   * - S3
     - A trunk budget of 33% of the period on every partition port fails on
       ``u_bank3/scan_in[2]``, which takes 282 ps in shift mode.
     - serious
     - Budgets derived for each mode: functional ports 300 ps (36% of ``clk``,
       see G2), scan ports 300 ps as shift mode needs.
     - ``make check-budgets`` on every placed copy in both modes at SS and FF
   * - S4
     - The locked pending row ``*`` reads as a blanket waiver.
     - not a fault
     - The row only lets the project's list name any item of the grade. No row
       of the project's list is a wildcard, and each has its own key, figure
       and cause.
     - sign-off ``lock``
   * - S5
     - The top's drop of 1.75% grows with the clock and the SLVT share.
     - minor
     - The split is 0.6% in the bank and 2.4% at the top. The grid and bump map
       are checked again with the new power.
     - sign-off ``ir`` of both levels, with the power beside release 2.1's
   * - G1
     - The levers for the acquire and release inputs were not shown to reach the
       58 ps they need. Thresholds alone cannot give it on the 254 ps of the
       release inputs, and a shorter tree gives 10 ps per 100 ps of insertion.
     - serious
     - The first placed and routed runs measured each lever. The release inputs
       carry about 76 ps of hold buffers at SS, which the derate on a 544 ps
       tree makes necessary, so the LVT tree (434 ps) paid both in setup and in
       hold buffers. The lever table now gives what each lever gave.
     - run record "1.2 GHz grade closure"; sign-off ``slack``
   * - G2
     - The top's trunk share was scaled with the period to 275 ps, although it
       is a register and wire that do not scale, leaving 8.2 ps over the
       measured 266.8 ps.
     - serious
     - The functional trunk budgets stay 300 ps, and the bank takes the shorter
       period: 833 - 27 - 300 = 506 ps from pin to register.
     - ``make check-budgets`` in both modes; bank sign-off ``timing``
   * - G3
     - Moving the port buffers to their pins and keeping the scoreboard loop at
       the hub pull the same registers apart.
     - serious
     - Placement is left timing driven, as in the 1.1 GHz grade; no register is
       moved by hand. The lever is dropped from the table.
     - sign-off ``slack`` of ``lke_top_fast`` by class
   * - G4
     - The bank's worst pin-to-register slack was given as 394.1 and 374.5 ps.
     - minor
     - 374.5 ps is the request inputs' and 394.1 ps the response outputs'. Both
       are now named.
     - specification
   * - G5
     - Paths of the ``axi_clk`` domain lose 152 ps, not 76 ps, and had no row.
     - minor
     - Rows for the AXI4-Lite inputs, outputs and ``axi_clk`` register paths
       with their need against 152 ps.
     - sign-off ``slack``
   * - G6
     - Registered outputs, ``axi_clk`` to ``clk``, reset recovery and removal,
       clock gate checks and the SRAM's period were left out.
     - minor
     - Rows added from the same sessions and from the new layouts.
     - sign-off ``slack``, ``clocks`` and ``timing``
   * - G7
     - The wait list and hash compare keep +1.5 and +13.6 ps at 833 ps and were
       marked as needing nothing.
     - minor
     - Every class below 20 ps at 833 ps is counted as needing work.
     - bank sign-off ``slack``
   * - G8
     - FF hold, shift-mode hold and the clock skew that the levers change were
       not planned.
     - minor
     - Hold rows per mode, and the bank's insertion and skew window that the
       budgets assume, are given; hold is checked again after every run.
     - sign-off ``slack`` in both modes; ``make check-clock-tree``;
       ``make flat-timing``
   * - G9
     - The scan port budgets differ between the levels and the modes.
     - minor
     - Stated why: the top's scan ports keep their functional-mode budget of
       450 ps from the 1.1 GHz grade (a chain's last flop drives its output in
       every mode), and the bank's scan ports 300 ps as shift needs.
     - sign-off ``timing`` port budgets
   * - G10
     - ``inject_parity`` and ``inject_taken`` might cross from ``axi_clk``.
     - not a fault
     - Both pass a ``clk`` trunk register in the spine (``trunk_inject_parity``,
       ``trunk_inject_taken``), so the bank sees ``clk`` ports only.
     - sign-off ``crossings``
   * - G11
     - The starting utilization fits by 11.5 um2 and depends on a setting that
       picks by an estimate.
     - minor
     - The RTL is release 2.1's; the synthesis keeps the build that rates best
       by its estimate of period times area. An RTL change must fit the
       11.5 um2 that is left.
     - floorplan stage of the bank
   * - G12
     - A tighter bump pitch is outside a drop-in part.
     - minor
     - The fallback is wider M8 and M9 straps inside the top's outline. ``make
       lke_top-ir`` is the early check of the top level (build folder
       ``lke_top``, level ``lke_top_fast``).
     - sign-off ``ir``
   * - G13
     - The power figures did not add up, and the grade's total was missing.
     - minor
     - Both levels' power is taken from their sign-off runs, with the workload
       named, and the total is given in the integration notes.
     - sign-off ``power``
   * - G14
     - The spare plan's reach was not given per clock, and the ``axi_clk``
       domain loses 152 ps.
     - minor
     - Reach given for each level and clock.
     - ``make spare-reach``
   * - G15
     - The interface gave only 0.909 ns, and the hold limit in time shrinks.
     - minor
     - The interface gives both grades' clock, and the hold limit of 25.0 us
       at 1.2 GHz. Both grades read revision 0x02, because the locked bench
       holds the ID.
     - interface document; bench run ``axi``
   * - G16
     - The arithmetic of the budgets, needs, utilization, drop and spares.
     - not a fault
     - none
     - none
   * - G17
     - The leakage assumption was not tied to the SLVT share reached.
     - not a fault
     - The power table gives leakage with the SLVT share of each level.
     - sign-off ``power``; ``make check-slvt``

Power recovery plan
-------------------

The plan of release 3.1 was first read by one reviewer against the
requirements, hunting faults in ordinary operation, at the limits and at mode
changes, and against the budgets, before the power goals were fixed (P1 to P6).
The plan in the specification (Power recovery) was then read once by a fresh
reviewer who had only that section, the interface document and the
requirements, before the first clean run. That reading gave Q1 to Q10, and the
plan and flow were changed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - P1
     - An ICGx1 drives the register file's 25 fF clock pin in about 180 ps
       with a 357 ps edge at SS, past the 320 ps slew limit, and the late
       macro clock costs the SRAM read path and the hold of the SRAM inputs.
     - serious
     - ``lke_clock_gate`` takes a drive size, and each SRAM port has its own
       ICGx4. The clock tree stage places each gate beside its pin and hangs
       it on the register tree so that the pin arrives with the registers.
     - ``make lke_bank-sram-clocks`` (arrival and edge of the eight pins
       beside the register leaves at SS and FF, read path setup, input hold);
       ``make check-sram-gates``; sign-off ``slack``, ``electrical`` of
       ``lke_bank_lp``
   * - P2
     - Register gates chosen by activity alone would sit on the bank's worst
       paths (wait-list slots, period counter), whose enables lose 90 to
       180 ps at a gate.
     - serious
     - No register gate was added. The SRAM gates alone met both goals with
       more than 10% in hand, and the bank already gated 81% of its
       registers, so the lever was held back.
     - sign-off ``power`` of both levels; ``make report-gating`` (registers
       behind gates, the same as release 3.0)
   * - P3
     - A closed gate hides the synchronous reset of the registers behind it.
     - serious
     - No register gate was added. The SRAM gates need no reset term, because
       the macros hold no reset state and the sweep writes every word with
       the gates open.
     - sign-off ``gatesim`` from random starts and all ones; ``make xcheck``
   * - P4
     - Weaker tree buffers at the top would lengthen its insertion delay and
       take about 11 ps from every port path.
     - serious
     - The top's clock tree stage is unchanged from release 3.0, and its
       insertion delay is given beside release 3.0's.
     - ``make flat-timing``; ``make check-clock-tree``; the comparison table
       of the run record "Release 3.1 power recovery"
   * - P5
     - The top's light-load figure needs the banks' light-load figure.
     - minor
     - ``make power-light`` runs the bank on ``test=latency`` first and the top
       with each bank at that run's figure.
     - ``make power-light``
   * - P6
     - Downsizing spends the slack behind the spare plan's reach.
     - minor
     - No cell was downsized for power. The spare reach is derived again on
       the new layouts.
     - ``make spare-reach``; ``make check-spares``
   * - Q1
     - The gates in the shared SRAM wrapper would change release 3.0's bank,
       whose clock tree stage does not hang them.
     - not a fault
     - None. Release 3.0 is rebuilt from its own commit, with its own RTL and
       scripts, in a clone of the repository.
     - ``make release-3.0``
   * - Q2
     - The table of checks named targets without saying which level they run
       on.
     - minor
     - The specification says that the targets keep the module names, and
       that in this release they build and check ``lke_bank_lp`` and
       ``lke_top_lp``.
     - specification (Power recovery)
   * - Q3
     - A gate hung on the net that release 3.0's buffer used lands 9 ps later
       than that buffer, and the plan gave no rule for a pin that no net
       brings within 10 ps of the mean.
     - minor
     - The stage tries every level of the tree, straight or through a buffer,
       and fails where the best choice is more than 10 ps from the mean.
     - clock tree stage of the bank; ``make lke_bank-sram-clocks``
   * - Q4
     - "At most 9.5 ps less" on the SRAM read path did not follow from a
       10 ps window on the pins.
     - minor
     - The specification gives the bound as up to 25 ps and the measured read
       path slack.
     - ``make lke_bank-sram-clocks``; sign-off ``slack`` at SS
   * - Q5
     - A gate hung higher in the tree loses common-path pessimism at FF too,
       and the check before routing looked at arrival, not hold slack.
     - minor
     - The report gives the hold slack of the SRAM inputs at FF on the routed
       bank.
     - ``make lke_bank-sram-clocks``; sign-off ``slack`` at FF
   * - Q6
     - Nothing covered the claim that the gates open in shift mode.
     - minor
     - The gate check requires each SRAM gate's test enable to follow
       ``scan_en`` through buffers and an even number of inverters. It was
       seen to fail on a netlist with one gate's test enable on another net.
     - ``make check-sram-gates``; its ``[[fault]]`` entry
   * - Q7
     - The trunk lever's enable, from the bank arbiter at +74.9 ps, breaks
       the plan's own rule for a new gate's enable.
     - minor
     - The lever was held back and not built.
     - none needed
   * - Q8
     - The power figures rest on the SRAM's typical-only view and were not
       marked as estimates.
     - minor
     - The specification marks them as estimates of the view.
     - specification (Power recovery)
   * - Q9
     - The period was given as 0.834 ns in the power section and 0.833 ns in
       the interface.
     - minor
     - The specification says that the bench's 1 ps resolution makes each
       half period 417 ps, so the workload runs at 834 ps, within sign-off's
       1% of the 833 ps clock.
     - sign-off ``power`` (``workload_ns``)
   * - Q10
     - The new gates' clock pins were outside the project's own measure of
       clock slew.
     - minor
     - Sign-off's electrical check holds every pin, the gates' clock pins
       included, to the slew limit at each corner and mode, and the routed
       bank's report gives the macro pins' edges.
     - sign-off ``electrical``; ``make lke_bank-sram-clocks``

Six-column derivative plan
--------------------------

The plan of release 4.0, the same top module laid out again as the six-column
L ``lke_top_l6``, was read by one reviewer against the requirements before its
limits were locked. The reviewer hunted faults in ordinary operation, at the
limits and at mode changes, and against the budgets, and took release 3.1's
floorplan document, integration notes, run records and floorplan script as
facts. That reading gave D1 to D8, and the plan and flow were changed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - D1
     - The port delays stay at 400 and 500 ps while the notch that the release
       delay was set for doubles. The release pins stand at about x 95.8 to
       104.0 um beside a notch 195.9 um wide, against x 146.4 to 154.5 um
       beside 94.8 um in release 3.1, so a release stage beyond the notch has
       about 100 um more chip wire to the pins.
     - serious
     - The port delays stay 400, 500 and 900 ps. The chip registers its
       release stages' requests and takes their responses at the notch's west
       corner, beside the pins. The integration notes of release 4.0 say so,
       with the pin positions and the arcs of the views.
     - Sign-off ``sdc`` and ``slack`` of ``lke_top_l6`` at 400, 500 and
       900 ps; the worst release and acquire input paths beside release 3.1's
       in the comparison table of the run record "Release 4.0 six-column
       derivative"; integration notes, Release 4.0 (Stages at the pins).
   * - D2
     - Byte-for-byte reuse of the bank cannot hold for files that carry time
       stamps.
     - minor
     - Reuse is shown by content: netlist, DEF, LEF and Liberty equal, the GDS
       on every layer and shape, and the sign-off report on every figure, with
       each difference named.
     - ``make check-reuse`` against release 3.1's hand-off, in the run record
       "Release 4.0 six-column derivative"; ``check-same-bank`` in
       ``make handoff``.
   * - D3
     - The floorplan script's parameters left out the bank table and the
       channel widths.
     - minor
     - ``flow/lke_top/floorplans.json`` holds the column count, channel
       widths, notch columns, pin channel and bank table of both tops, and
       the derivative's trunk reach and scan stitch option.
     - Both tops built from the one floorplan script; ``make
       lke_top-floorplan-check`` and ``make lke_top_l6-floorplan-check``.
   * - D4
     - Scan chains that end in c5 run about 300 um back to the west edge in
       functional mode.
     - minor
     - The chain ends are chosen with the wire in view. Each chain takes its
       own segment of the spine, and the spine flops nearest each bank
       chain's ends are taken out first.
     - Functional-mode scan paths at SS in sign-off ``slack`` of
       ``lke_top_l6``; the worst ``scan_out`` path beside release 3.1's in the
       run record "Release 4.0 six-column derivative".
   * - D5
     - The bank's scan inputs already took 276.3 ps of their 300 ps share in
       release 3.1.
     - minor
     - The scan stitch puts the spine flop nearest each bank chain's input
       ahead of it.
     - ``make check-budgets`` on every copy in both modes at SS and FF, for
       both tops (``make checks``); the thinnest share beside release 3.1's in
       the run record "Release 4.0 six-column derivative".
   * - D6
     - Two tops of one RTL module need their own build folder, configuration
       and hand-off.
     - minor
     - ``build/lke_top_l6``, ``signoff/lke_top_l6.toml`` and
       ``build/handoff-4.0``.
     - ``make signoff`` building both tops from one bank in a clean checkout.
   * - D7
     - The derivative's notch takes 27.7% of the box, not the sixth of the
       requirements' L.
     - minor
     - The share is stated as the new chip's requirement.
     - Top-level floorplan and power grid, Six-column L (outline table);
       ``make lke_top_l6-floorplan-check`` (27% to 28.5% planned).
   * - D8
     - The number of spare clusters was not derived for the longer spine.
     - minor
     - 22 clusters, release 3.1's 18 scaled by the band's length
       (300.888 / 250.344), within 40 um as before.
     - ``make check-spares`` and ``make spare-reach`` on ``lke_top_l6``.

Area-recovery plan
------------------

The plan of release 5.0, release 3.1's engine in a narrower five-column L
around a narrower bank (``lke_bank_ar`` and ``lke_top_ar``), was read by one
reviewer against the requirements before its limits were locked. The reviewer
hunted faults in ordinary operation, at the limits and at mode changes, and
against the budgets, and took release 3.1's floorplan scripts, floorplan
document and README as facts. That reading gave four serious findings and five
minor ones, A1 to A9, and the plan was changed as below before the limits were
locked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - A1
     - A bank of the first plan's 3,560 um2 with release 3.1's channels
       (6.264 um plain, 10.152 um pin channel) and spine band gives a box of
       at least 47,640 um2 at any aspect ratio, against the 46,500 um2 goal.
     - serious
     - The bank is 41.04 by 86.40 um (3,545.9 um2), the plain channels are
       4.32 um and hold a tap row only, and the spine band keeps 30.24 um. The
       box is 228.528 by 203.040 um (46,400 um2) and the L 38,935 um2.
       Placement blockages keep the plain channels for their taps, so the
       cells that spilled there in release 3.1 stay in the spine band.
     - ``make lke_top_ar-floorplan-check`` (outline, L at most 39,000 um2,
       channels at most 12 um, notch share) in CI; sign-off's ``size`` of
       both levels.
   * - A2
     - Part of the box was taken from the action unit's notch.
     - serious
     - The notch stays about a sixth of the box (86.40 by 86.40 um, 16.1%),
       about 10% smaller than release 3.1's, and the engine's own area is
       measured on the L. Release 3.1 stays the product for a chip that needs
       its notch.
     - ``make lke_top_ar-floorplan-check`` (L area, 14.3% to 20% share);
       integration notes, Release 5.0 (Outline and notch).
   * - A3
     - The starting utilization could be met by a smaller netlist that
       placement grows back.
     - serious
     - Both netlists are release 3.1's from the same synthesis script and
       constraints, and the bank's outline is a fixed plan setting. The top
       is synthesized against release 3.1's bank view, because its own bank's
       arcs gave 10,473 cells instead of 10,451.
     - ``make check-same-netlists`` (in CI) and the sign-off fault
       ``netlist_changed_ar``; the bank floorplan's starting utilization
       (52.56%, at most 54%); the final utilization of the rows beside release
       3.1's in the run record "Release 5.0 area recovery".
   * - A4
     - Choosing the bank's aspect ratio for the box lengthened the release
       inputs, the top's worst class.
     - serious
     - The bank keeps its height of 86.40 um, so the top's height, spine band,
       west pins and port wire stay release 3.1's.
     - The worst release and acquire input paths beside release 3.1's in the
       run record "Release 5.0 area recovery"; sign-off ``slack`` of
       ``lke_top_ar``.
   * - A5
     - A separate driver for the write stage's clock gate recovers 17 of the
       32 ps at most.
     - minor
     - The bank's tree keeps the SRAM gates off leaves that clock a register
       gate and hangs the write stage's gate on the tree net that brings its
       registers to the mean arrival of all registers.
     - The write stage's worst path and its registers' clock arrival beside
       release 3.1's in the run record "Release 5.0 area recovery"; sign-off
       ``slack`` of ``lke_bank_ar`` (at least +36.2 ps).
   * - A6
     - The halos sit only on the SRAMs' pin and south edges (300 and 36 um2).
     - minor
     - The halos are set per edge (1.08 um on the pin edges, 0.54 um on the
       south edges); the outer and north edges lie on the core's edge.
     - Top-level floorplan and power grid, section Area recovery (the bank's
       area by part); ``make lke_bank_ar-check``.
   * - A7
     - Release 4.0's scan stitch and trunk reach, and release 3.1's thinnest
       margins, in a shorter layout.
     - minor
     - Release 4.0's scan stitch (the spine flops nearest each bank chain's
       ends first), because without it u_bank3's scan inputs took 309.9 ps of
       their 300 ps; its trunk reach, which took u_bank1's ``rsp_valid`` from
       287.1 to 259.8 ps; and its repair constraints, which brought the
       release inputs' hold back to +10.6 ps.
     - ``make check-budgets`` on every copy in both modes (``make checks``);
       the thinnest shares beside release 3.1's in the run record.
   * - A8
     - Two banks are the macro ``lke_bank`` with different outlines.
     - minor
     - Each top reads its own bank level's LEF, Liberty and GDS, named in the
       flow by ``TOP_BANK_top`` and in the sign-off configuration.
     - ``make check-bank-abstract`` on every top (``make checks``), seen to
       fail on the other bank's abstract; the sign-off fault
       ``bank_abstract_other_bank_ar``.
   * - A9
     - CI must place the new bank too.
     - minor
     - CI lays out both banks and places the three tops, with the floorplan,
       spare and early sign-off checks of the new levels.
     - The CI run in the run record "Release 5.0 clean run".

Row-fill plan
-------------

The plan of release 5.1, release 5.0's routed top with the rows of its plain
channels filled (``lke_top_ar_eco``), was read by one reviewer against the
requirements and release 5.0 as built, before the work began. It gave four
serious findings and four minor ones, F1 to F4 and the minor points below,
and the plan was changed as shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - The first plan kept the channel blockages and filled under them. A
       hard placement blockage makes its sites illegal, so check_placement in
       every later stage and sign-off's placement check would stop on about
       30,400 fill cells inside the five blockages.
     - serious
     - The fill stage deletes the blockages of the blocked plain channels,
       and only those: it finds each channel from the plan's rule, deletes
       the blockage whose box equals it and stops unless all five were found.
       Then it fills, once, after the last stage that places a cell. A later
       stage that places cells redraws the blockages first
       (``draw_channel_blockages`` in ``flow/lke_top_ar_eco/channels.tcl``).
     - The fill stage's and the final stage's check_placement; sign-off's
       ``placement`` of ``lke_top_ar_eco`` (legal, clean); the DEF comparison
       of ``make handoff`` naming the five deleted blockages.
   * - F2
     - The ECO stage removes every filler, repairs and fills again, so fill
       added in the route stage is lost there, and lifting the blockages in
       that stage would let its legalization put repair buffers into the
       channels.
     - serious
     - The fill is a stage of its own level, run on release 5.0's final
       database after its ECO and final stages, never inside them.
     - ``make check-row-fill-top`` on the final layout of ``lke_top_ar_eco``
       (``make checks``); the sign-off fault ``row_fill_dropped``.
   * - F3
     - A row-fill check that excuses sites under a blockage that the
       floorplan names passes release 5.0's 60,800 empty sites, all under
       named blockages, and would pass a release 5.1 whose fill was lost.
     - serious
     - Every site of every row must be covered, with no exemption, since the
       rows already end at the macros, halos and the notch. The fill stage
       stops on any empty site.
     - ``make check-row-fill-bank`` and ``check-row-fill-top`` on both banks
       and the tops of releases 3.1, 4.0 and 5.1 (``make checks``), failing
       on release 5.0's top (``make signoff-5.0``); the check's test layouts
       in CI; the fill stage seen to stop without its fill command.
   * - F4
     - The first plan changed the flow of the signed-off ``lke_top_ar`` in
       place, so no check of sign-off would hold placement, clock tree and
       wiring to release 5.0's.
     - serious
     - Release 5.1 is the level ``lke_top_ar_eco`` in its own folder, with a
       configuration that includes the limits of ``lke_top_ar``, a
       ``[frozen]`` table that starts from release 5.0's final DEF and keeps
       ports, netlist, logic, clock tree, placement, pins, pin order and
       outline, and goals of no cell moved, removed or resized and no net
       rerouted. Release 5.0's top stays at the head unchanged.
     - Sign-off's ``frozen`` and ``goals`` checks of ``lke_top_ar_eco``.

The minor points were the counts of the plan (the channels' x ranges hold
1,296, 1,296 and 648 taps, of which 1,280, 1,280 and 640 stand in the blocked
rows and the rest where the channels meet the spine band, and release 3.1's
channel between c0 and c1 holds 292 logic cells), that the hand-off holds no DEF so the DEF comparison reads both build
folders, that the metal-only GDS comparison of the hand-off fails on any
base-layer change so the fill comparison allows base layers only on the fill
cells' layers inside the channels, and that the fill stage is keyed on the
plan of blocked channels, so releases 3.1 and 4.0 stay byte-equal. The last
three are covered by ``make handoff`` (``changes.txt`` of release 5.1) and by
the clean run's comparison of every layout with the work build.

The reviewer found sound that no wire stands in the way of the fill: a fill
cell's only metal is its M1 rails on the followpins, and the routed top has no
M1 or M2 signal shape in the channel rows. The fill stage checks this on every
run: it counts the signal shapes on M1 and M2 that reach into a channel and
stops on any (none of 169,300 in release 5.0's top).

Large-table plan
----------------

The plan of release 6.0, release 5.1's engine with a lock table of 512 sets a
bank in eight SRAMs (``lke_bank_2k`` and ``lke_top_2k``), was read by one
reviewer against the requirements, the earlier plan and the project as built,
before the work began. It gave three serious findings, T1 to T3, and four minor ones, m1 to m4,
and the plan was changed as shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - T1
     - The middle SRAM pair cuts the bank in two. The first plan put both
       halves of one way in one SRAM column and the decide stage between the
       channels. In a bank 58 um wide the channels' rows run from x 9.98 to
       19.56 um and from 38.44 to 48.02 um, with the back-to-back SRAM pair
       between them. The SRAMs block M1 to M4 and M5 runs vertically, so no
       wire crosses from one channel to the other above the south rows (y
       18.6 um). The write data to the forwarding of all four ways (the
       write-stage class, at +40.8 ps among the bank's tightest in release
       5.0) and the way results to the decide stage would detour through those
       rows, 57 to 99 um against about 45 um in release 5.0, an estimated 15
       to 25 ps at SS for each crossing.
     - serious
     - Each channel holds one half (``s[8]``), and the shared logic stands in
       the south rows beside the pins.
     - The placed timing of the write-stage, compare and decide classes of the
       first placed bank, read against release 5.0's before the outline was
       fixed (``make lke_bank_2k-path-classes CLASS_STAGE=place``), run
       record "Release 6.0 large-table bank: placed trials and first routes".
       The first trials found the halves' way results still crossing between
       the channels, and the RTL then gave each half its own way checks and
       result registers.
   * - T2
     - A utilization floor narrows the channels. The first plan held the
       starting utilization between 52% and 54%. With 1,200 um2 of cells that
       allows a bank 57.1 to 58.1 um wide, with channels of 11.3 to 11.8 um
       and 9.1 to 9.6 um of rows. Each channel faces four SRAM pin edges (840
       pins), as release 5.0's single channel of 23.24 um did, and that
       channel already overflowed 532 gcell edges, 2.8 times release 3.1's.
       One more micron a channel gives 48.6%, outside the window.
     - serious
     - Only the ceiling of 54% stays. The channels are sized from a global
       route of the first placed bank against release 5.0's overflow, and the
       die-area goals are set after that.
     - The global-route overflow by region of the first placed bank beside
       release 5.0's (``make lke_bank_2k-global-route``), with its congestion
       map, in the same run record and in the release history's picture. The
       channels came out at 23.48 and 24.944 um, as wide as release 5.0's,
       and the bank starts at 29.2%.
   * - T3
     - A new figure breaks the reuse comparison. A capacity figure printed at
       both geometries would add a bench figure to the sign-off reports of the
       released levels, and the reuse comparison, which allows only run times,
       the lock line, the report folder and another level's report digest to
       differ, would fail. The new RTL text can also move the coverage and
       mutant counts of the released levels.
     - serious
     - At the default geometry the bench output stays the same line for line,
       and the capacity figure and the full-bank fill run under the define
       alone. The released levels keep their netlist, DEF, GDS and every
       figure of timing, power, drop, layout and the bench. Coverage and
       mutant counts may differ only while the synthesized netlists are
       byte-equal, and the reuse comparison names each such key and its cause.
     - ``make check-reuse`` (release 3.1) and the byte-equal layouts of
       releases 3.1, 4.0 and 5.1 in the clean run of commit 3142998 (run
       record "Head products after the large table's first pass"); ``make
       check-same-netlists``; the comparison of the bench output at the
       default geometry (``make bench-compare``).
   * - m1
     - A parity repair writes every failing way, a restamp every lost way of
       the set and the sweep all eight SRAMs, so the plan's rule that a write
       goes to one SRAM was wrong.
     - minor
     - Each write enable is its way's ANDed with its half's.
     - The bench's parity and expiry runs reaching both halves under the
       define; the sign-off bench of ``lke_top_2k``.
   * - m2
     - The spare check measured reach in a straight line through the macros,
       so a spare in one channel passed for a register in the other.
     - minor
     - Each channel and the south rows get clusters of their own, and reach is
       measured around the SRAMs.
     - The spare check's test input with a spare in the other channel (``make
       check-spares-tests``).
   * - m3
     - Synthesis reads the Makefile's file list, not the design description,
       so a define given only in the description would leave the derivative's
       bank at the default geometry.
     - minor
     - The define reaches every tool, and a check counts the eight SRAMs of
       the synthesized bank and the 64 of the flat netlist.
     - ``make check-table-srams``, seen to fail on the default geometry.
   * - m4
     - CI ran the bench, coverage and mutants at the default geometry alone,
       so a change could break the larger table unseen.
     - minor
     - CI runs those of the derivative too.
     - The CI steps of ``lke_top_2k`` and ``lke_bank_2k``.

The reviewer found sound the nine-bit forwarding and the registered half
select, traced for operations one, two and three cycles behind a write, and
the sweep's 128 cycles. The read gates' enables come from flip-flops, and shift
mode opens the gates through ``scan_en``. The entry fields, parity and expiry
hold with ``h[11]`` stored. The reviewer also found sound the bank of about
5,000 um2, the box of 313.3 by 203.04 um (about 63,610 um2) with its notch at
16.3%, the power goals (26 + 13.12 and 220 + 104.96 mW), the 1,152 SRAM inputs
and the farthest bank at about 160 um from the hub.
