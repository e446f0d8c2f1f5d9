Own checks
==========

The sign-off command judges function, logic, timing, layout and the decks at
each level. The checks below cover what it does not measure: the scan chains,
unknown values after reset on the RTL, the SLVT share, the size as placed,
timing and clock skew across the two levels, the partition's port budgets in
every bank copy, the spare cells, and the hand-off. Each is a script in ``scripts/``
with a make target. It prints its progress, ends with a line that says PASS or
FAIL, and exits with status 0 only on a pass. A check that cannot run, because
a file, a tool or a result is missing or a line of a report cannot be read,
fails.

=====================  ===========================================  ==============================  ==========================
Target                 Measures                                     Limit                           Input
=====================  ===========================================  ==============================  ==========================
``scan-shift-bank``    length of each scan chain, and that every    every bit arrives, longest      ``build/lke_bank/final.v``
                       bit of a random pattern arrives              chain of a clock at most 10%
                                                                    above its shortest
``scan-shift-top``     the same for the 17 chains of the top,       as above                        ``build/lke_top/final.v``
                       through the banks' netlists                                                  and the bank's netlist
``xcheck``             control outputs in a four-state simulation   never unknown after reset       RTL of the top and banks
                       of the RTL from an unknown start
``check-slvt``         SLVT share of the cells at each level        35%                             final netlist, or else the
                                                                                                    placed DEF
``check-cells``        cells as placed, eight banks and the top     none, the figure is reported    as above
                                                                    beside the requirement's
                                                                    estimate of 194,000
``check-clock-tree``   clock insertion at the top's and the banks'  5% of the period or 30 ps       final netlists and SPEF
                       registers, skew between the levels,          from the clock's mean, at
                       ``axi_clk`` against ``clk``                  every register at a port
``flat-netlist``       that the final netlists of both levels make  every module defined once and   final netlists, writes
                       one design over the kit's cells, joined      reached, every cell a kit       ``build/flat/lke_top_flat.v``
                       into one Verilog file                        cell, a module or the SRAM
``flat-timing``        setup and hold of both levels flat, with     no negative slack               flat netlist and SPEF
                       extracted parasitics, SS and FF, both
                       modes, one session per mode and corner
``check-budgets``      the top's share of every path through        the bank's port budgets, 0 to   flat netlist, SPEF, and
                       every pin of every bank copy, SS and FF,     300 ps on every side            the constraints of both
                       both modes                                                                   levels
``check-spares``       each level's spares against the plan and     counts, ties and places as      final netlist and DEF, or
                       the placement's record                       planned, the plan's distance    else the placed ones,
                                                                    bound                           ``build/LEVEL/spares.csv``
=====================  ===========================================  ==============================  ==========================

``make checks`` runs them all, ``flat-netlist`` first because flat timing and
the budget check read its output. ``make check-clock-tree-bank`` runs the clock
check on the bank alone, and ``make check-scan-chains`` holds the top's final
DEF to the scan targets listed under Floorplan checks. The tool command lines
come from ``tools/``, and the runs write to ``build/checks/``. ``make
checks-2.1`` runs the same checks on release 2.1, as described under Checks of
a late change.

The floorplan checks of the placed levels (``make lke_bank-check`` and
``make lke_top-floorplan-check``, both in CI) and the checks of the hand-off
(``make check-views`` and ``make check-gds-blocks``, run by ``make handoff``)
are described at the end.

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
macros) lies within the plan's bound of a spare of each kind, centre to centre
and summing the x and y distances. It names the register and the spare at that
distance and the clusters of each group. ``make check-spares-tests`` runs it on
two good cases and 23 bad ones in ``tests/spares/``, each of which must fail on
its own line. The placed case has 14 (an untied input in the DEF or the netlist,
a connected output, a moved spare, a wrong master, a missing or an extra spare,
a register too far, a spare not fixed, a tie cell driving logic or another
cluster's inputs, and unreadable record, netlist and DEF files). The changed
case, in which a spare flop and a spare NAND2 carry logic, has 9 (a used spare
still tied, a used input left on a tie net, a connected spare missing from the
used list, a used output that drives nothing, a used spare moved or of another
master, a tie cell listed as used, a kind that does not match the name, and an
unreadable list). CI runs both on the placed levels.

``make spare-reach`` is no check of the layout but of the plan: it times each
spare kind on a test path at 1.5 times the plan's bound and fails on a negative
slack or a slew over its limit (specification, Spare cells). It was seen to
fail with a detour of 3 (slew) and of 50 (slew and setup), and on a master
that the libraries lack.

``make faults`` runs the bench's ``clear`` run on copies of the RTL with one
fault each (``tests/faults/``). It fails if a fault listed to be caught
survives, a listed survivor is caught, or a copy cannot be built or run, and
was seen to fail on each of these.

``make faults-2.1`` runs the same check on the patched tree of release 2.1
(``build/eco/tree``, which the target makes): the faults of the expiry in
``tests/faults/release_2_1.toml`` against the ``expiry`` run and those of the ID
in ``tests/faults/release_2_1_id.toml`` against the ``axi`` run. The tree is a
copy, not a git work tree, so ``scripts/run-faults --copy`` takes its files as
they stand.

Checks of a late change
-----------------------

A late change (release 2.1) is made on the routed levels of the release before
it with spare cells only, in ``build/lke_bank_eco`` and ``build/lke_top_eco``.
Each change writes ``reports/change.spares.csv`` in its folder, which lists the
spares it used with their kind, cluster, distance and new function. ``make
checks-2.1`` runs ``make checks`` and ``check-scan-chains`` on these levels.
You must make the patched tree first (``make eco-tree
ECO_PATCH=eco/release_2_1.patch``), because the target fails unless
``build/eco/tree`` holds release 2.1's patch, and it never makes the tree
again. The inputs and outputs differ from those of ``make checks`` as follows:

============================  ==================================================
Item                          Release 2.1
============================  ==================================================
top and bank                  final netlist, SPEF and DEF of ``lke_top_eco`` and
                              ``lke_bank_eco``, and the changed bank's LEF view
unknown-value check           RTL and testbench of ``build/eco/tree``
flat netlist                  ``build/flat/lke_top_2.1_flat.v``
spare records                 release 2.0's ``spares.csv`` of each level, since
                              a change moves no cell
used spares                   ``change.spares.csv`` of each level
top's sign-off slack          only from a sign-off report newer than the changed
                              top, because the folder may hold release 1.1's
results                       ``build/checks-2.1/``
============================  ==================================================

``BANK_BUILD`` names the bank's folder as ``TOP_BUILD`` names the top's, and
``TOP_USED_SPARES`` and ``BANK_USED_SPARES`` name the lists of used spares.
Without them, ``make checks`` reads release 2.0's levels exactly as before.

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
``scan-shift-bank`` on the changed bank without the list (1,823 flops on the
chains against the netlist's 1,822).

Faults judged by sign-off
-------------------------

The sign-off faults check of each level plants the project's own faults in a
copy of the tree and its build, and each must turn a passing check into a
failing one. The faults that the bench must catch are given as patches of the
RTL (``tests/faults/clear_*.patch``), and each must fail the bench's ``clear``
run. ``scripts/fault-patches tests/faults/counter_clear.toml`` writes them from
the fault list, so the list stays the one source, and ``--check`` reports a
patch that no longer matches it. Run it after you change the list. The two
survivors stay in the list with their reason and have no patch.

Each own check also has one bad input. ``tests/faults/damage`` spoils one built
file or input of the copy, and the check's target must then fail and print its
FAIL line. The top's configuration holds the checks of the top and of both
levels, and the bank's those of the bank alone:

=============================  ==================================================  ============================
Check                          Bad input                                           Level
=============================  ==================================================  ============================
``check-slvt``                 every RVT cell of a final netlist made SLVT         top and bank
``check-cells``                the banks of the top's netlist renamed              top
``flat-netlist``               one bank cell of a master that no library has       top
``check-scan-chains``          ``scan_out[3]`` cut from its net in the top's DEF   top
floorplan checks               ``scan_out[3]`` cut in the placed DEF               top and bank
``check-spares``               a spare recorded 5 um off its place                 top and bank
``pin-order``                  ``scan_out[3]`` placed on ``scan_out[4]``           top
``check-gds-blocks``           ``u_bank7`` turned in the top's DEF, checked on     top
                               the layout (``check-gds-blocks-layout``)
``xcheck``                     ``bvalid_q`` left without reset                     top
``scan-shift-bank``            the first scan input tied low                       bank
``check-clock-tree-bank``      one clock net's parasitics removed                  bank
=============================  ==================================================  ============================

The bench patches and the longer checks run only with ``--release``:
``scan-shift-top`` (a scan input tied low), ``check-clock-tree`` (a clock
net's parasitics removed), ``flat-timing`` (the top's constraints in place of
the bank's), ``check-budgets`` (the bank's budgets tightened to 150 ps), ``spare-reach`` (a
master that the libraries lack), ``make faults`` (a caught fault listed as a survivor) and
``compare-releases`` (the top's SS view of the hand-off cut in half). That last one reads both
releases' hand-offs, so ``make handoff`` must have run before the top's release run.
The targets whose prerequisites are stage stamps are run with ``make -o`` on
those stamps, because the copy lacks the large databases and would otherwise
lay the levels out again.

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
45.5 ps on ``clk``. The scan ports are left out, because every flop is on a
scan path.

The flat timing check times each mode and corner in a session of its own. It
reports the worst slack and the total negative slack of setup and hold for
each, and writes the five worst paths of each check as timing reports and a list
of the ten worst setup and hold paths to ``build/checks/flat-timing``. Where the
top's sign-off report holds its own slack for a mode and corner, that figure
stands beside the flat one. The SRAMs inside the banks take the derate of the
bank's constraints, which the top's constraints cannot name, and a session
whose bank constraints derate no library cell fails (seen with the top's
constraints in their place). Paths inside a bank are timed here with the top's
clock tree and the real wires at the bank's pins, which the top's own sign-off,
timed by the bank's Liberty view, does not see.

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
every pin to ``build/checks/budgets/budgets.csv`` and the worst share of each
side per copy to ``budgets.txt``. The check was seen to fail, as it should, with
a copy of the bank's constraints whose budgets were tightened to 150 ps.

Floorplan checks
----------------

``make lke_bank-check`` and ``make lke_top-floorplan-check`` hold each level's
placed DEF to its floorplan targets. They also trace every scan chain from
``scan_in`` to ``scan_out`` through the flops and, at the top, through the
banks' chains, and hold it to the scan targets:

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

``make handoff`` writes ``build/handoff/`` with its ``MANIFEST.txt`` and runs two
checks before it writes the manifest. ``check-views`` times the top's Liberty
views at SS, TT and FF in a wrapper, one corner a session, and compares the
worst setup and hold slack of every port arc of each interface with flat timing.
The limit is 5 ps, and the largest difference of the current layout is 2.6 ps
(``acq0_rsp_data[7]``, ``make handoff``). ``check-gds-blocks`` checks that the
top's GDS holds the bank's layout, with as many shapes and the same extent as
the bank's own GDS, and one instance of it at every place and in every
orientation that the top's DEF gives. ``check-views`` was seen to fail on all
608 arcs when the SS view was compared at FF, and ``check-gds-blocks`` on a DEF
that gave ``u_bank7`` the wrong orientation and on a GDS whose bank cell was
empty.

``make handoff`` builds release 2.1's hand-off from the changed levels in
``build/lke_top_eco`` and ``build/lke_bank_eco``. It first builds release 2.0's
from the base levels with ``make handoff-2.0``, in ``build/handoff-2.0/``.
``compare-releases`` then writes ``build/handoff/changes.txt``: for the top and
for the bank, the pins in the LEF and in the pin table, the outline and
obstructions, and every port timing arc of the Liberty views at each corner
against release 2.0, with each arc that changed listed. It fails when a file is
missing or a section cannot be read, and was seen to fail on a truncated Liberty
view, a LEF without obstructions and a missing pin table. Release 2.0's own
hand-off is compared in the same way with release 1.1's, which ``make
release-1.1`` builds. Where that is absent, ``make handoff-2.0`` says so and
leaves ``changes.txt`` out, and its manifest states that no comparison was made.
Release 1.1's own ``check-unchanged``, which held its bank's files equal to
release 1.0's, has no place in releases 2.0 and 2.1, which both change the bank.

``compare-gds`` adds each level's GDS to ``changes.txt``, because release 2.1
may change only the masks that a metal respin cuts. For every layer and datatype
in either release it counts the shapes through the whole hierarchy, takes the
XOR of the two flattened layouts in KLayout's hierarchical mode and compares the
texts. The top is compared with its banks as they stand, so a change of the
bank shows at both levels. Layer names come from the kit's KLayout technology
file, from its LEF/DEF layer map first and then from its layer properties. The
comparison fails where a layer differs that is not M1 to M9 or V0 to V9 with
their drawing, pin and label datatypes, and when a file, the level's cell or the
layer map cannot be read. A failed comparison leaves its report beside
``changes.txt``. It takes about 20 s on the bank and 2.5 minutes on the top at 4
threads. It was seen to fail on a copy of release 2.1's bank GDS with one 0.2 by
0.1 um box added on Active (11/0), and on a missing GDS.

``make pin-order`` writes the pin tables. It fails on a port bit without a pin,
a pin on a notch edge or two pins that overlap on one layer, and was seen to
fail on a DEF copy with each of these. ``make flat-netlist`` fails on a missing
netlist, a module defined twice or a cell that is neither a kit cell, a module
nor the SRAM, and was seen to fail on each.
