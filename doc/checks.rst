Own checks
==========

The sign-off command judges function, logic, timing, layout and the decks at
each level. The checks below cover what it does not measure: the scan chains,
unknown values after reset on the RTL, the SLVT share, the size as placed, and
timing and clock skew across the two levels. Each is a script in ``scripts/``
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
``check-cells``        cells as placed, eight banks and the top     reported against the planned    as above
                                                                    194,000
``check-clock-tree``   clock insertion at the top's and the banks'  5% of the period or 30 ps       final netlists and SPEF
                       registers, skew between the levels,          from the clock's mean, at
                       ``axi_clk`` against ``clk``                  every register at a port
``flat-timing``        setup and hold of both levels flat, with     no negative slack               final netlists and SPEF
                       extracted parasitics, SS and FF, both modes
=====================  ===========================================  ==============================  ==========================

``make checks`` runs them all. ``make check-clock-tree-bank`` runs the clock
check on the bank alone. The tool command lines come from ``tools/``, and the
runs write to ``build/checks/``.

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
count by the number of bank instances in the top. It reports the figure and
fails only when it cannot count.

Clock tree and flat timing
--------------------------

Both checks read the top's final netlist and the bank's, link the top through
the bank's netlist, and read the top's SPEF and the bank's SPEF for each bank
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

The flat timing check reports the worst slack and the total negative slack of
setup and hold for each mode and corner, and writes the five worst paths of each
to ``build/checks/flat-timing``. Where the top's sign-off report holds its own
slack for a mode and corner, that figure stands beside the flat one. Paths
inside a bank are timed here with the top's clock tree and the real wires at
the bank's pins, which the top's own sign-off, timed by the bank's Liberty view,
does not see.
