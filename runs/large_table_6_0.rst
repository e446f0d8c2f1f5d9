Release 6.0 large-table bank: placed trials and first routes
==============================================================

The large-table bank ``lke_bank_2k`` holds 2,048 locks in eight SRAMs, in two
halves side by side (design review, "Large-table plan", T1 and T2). Its outline
was fixed from placed trials with a global route by region (``make
lke_bank_2k-global-route``), read against release 5.0's bank
(``lke_bank_ar``) in the same trial, and then from the first routed banks.
Every run below used the work build at 8 threads unless it says otherwise.
Overflow is given as gcell edges over capacity, setup as the worst slack at SS
and hold at FF.

First trials: one set of way checks
-----------------------------------

The first RTL of the large table read the four words of the operation's half
through a word select into one set of way checks. The first trials (4
threads, copies of the tree) placed that netlist (5,787 cells):

====================  ===========  ================  ======  ==========  =====  =====  =====  ======  =====
Run                   Die (um)     Channels W/E      Start   Setup       West   East   South  Over    Total
                                   (um)                      (place)                          SRAMs
====================  ===========  ================  ======  ==========  =====  =====  =====  ======  =====
release 5.0's bank    41.04        23.24 (one)       52.6%   +84.9 ps    17     --     0      0       17
T1, plan's outline    57.888       11.684 / 11.684   50.1%   -26.0 ps    397    1,478  1,537  2,334   5,746
T2, east widened      60.912       11.846 / 14.546   45.1%   +7.3 ps     1,331  324    1,379  1,989   5,023
T3, both widened      63.936       14.708 / 14.708   40.9%   -102.9 ps   1,171  895    1,760  2,348   6,174
====================  ===========  ================  ======  ==========  =====  =====  =====  ======  =====

Widening did not help, because most of the overflow came from wires between
the halves: the layout tool counted 334 nets with pins in both channels (128
of them on SRAM pins) against 4 in release 5.0's bank, and 2,334 overflowing
edges lay over the back-to-back SRAM pair, which nothing may cross below M5.
The upper half's 256 read bits went to way checks in the other channel. At
T1 the compare class was at -26.0 ps, the SRAM read at +0.8 ps and the write
stage at +2.1 ps (release 5.0's: +84.9, +105.2 and +99.7 ps).

RTL change: way checks in each half
-----------------------------------

Each half now checks its own four words beside its SRAMs, from its own copies
of the read stage's tag field, context, lock point and forwarding flags and of
the write stage's way enables, address, mask and data, and the compare stage
takes the way results of the half named by the registered ``s[8]``. The bank
grew from 5,787 to 6,741 synthesized cells, and the default geometry's
netlist stayed byte-equal. With this netlist:

===================================  ===========  ======  ==========  =====  =====  =====  ======  =====
Run                                  Channels     Start   Setup       West   East   South  Over    Total
                                     (um)                 (place)                          SRAMs
===================================  ===========  ======  ==========  =====  =====  =====  ======  =====
T2's outline, 60.912 um              11.8 / 14.5  49.9%   -87.1 ps    1,433  1,937  476    550     4,396
69.984 um                            17.7 / 17.7  38.3%   -7.8 ps     1,241  1,173  559    113     3,086
69.984 um, density 0.5               17.7 / 17.7  38.3%   -136.2 ps   1,902  1,509  523    174     4,108
69.984 um, routability driven        17.7 / 17.7  38.3%   -7.8 ps     1,241  1,173  559    113     3,086
74.304 um                            19.9 / 19.9  34.5%   -16.7 ps    109    529    360    42      1,040
81.216 um (chosen)                   23.3 / 23.3  29.7%   see below   120    75     271    29      495
===================================  ===========  ======  ==========  =====  =====  =====  ======  =====

The crossing traffic over the SRAM pair fell from about 2,000 to 29 to 550
edges, and the overflow moved into the channels, where each now faces four
SRAM pin edges as release 5.0's single channel did. A lower placement density
made it worse, and routability-driven placement changed nothing (the placer's
own estimate stayed under its threshold). The trials at 69.984 and 74.304 um
ran in copies of the tree at 5 and 6 threads.

First routes
------------

At 74.304 um the bank routed with no violation, but its timing did not hold:

.. code-block:: text

   timing: setup at SS worst slack -172.5 ps TNS -1184.3 ps (after detailed routing)
   timing: setup at SS worst slack -258.4 ps TNS -2873.8 ps (after the ECO stage)

The global route's repair had reached +34.4 ps, so the detailed routes came
out much longer than the global ones where the channels were full. The worst
path ran from ``upper_write_data[12]`` through a ``BUFx3`` driving 35.9 fF and
an ``INVx1`` taking 227.2 ps, and back down the channel through a ``BUFx2``
driving 40.5 fF (226.2 ps) to ``compare_way_parity_error[0]``. The SRAM clock
gates, hung one by one on the nearest tree nets, had come 12 to 58 ps after
the registers' mean (the SRAM read class at -226.3 ps), because the nets near
the upper half clock register gates, which the plan kept them off, and the
remaining ones slowed as each gate was added.

With channels of 23.348 um, release 5.0's channel width, and the large bank's
SRAM gates allowed on the leaves that clock register gates, with their 64
nearest tree nets looked at, every SRAM clock came within 4 ps of the
registers' mean. One run before that had hung a gate's buffer on the clock
port's own net, which delayed the whole tree by 85 ps (mean 226 to 310 ps), so
that net is never a candidate. The bank then routed clean:

.. code-block:: text

   timing: setup at SS worst slack -41.7 ps TNS -166.1 ps, hold at FF worst slack 1.2 ps (global route)
   router violations: 0
   timing: setup at SS worst slack 24.1 ps TNS 0.0 ps, hold at FF worst slack 7.8 ps (routed)
   timing: setup at SS worst slack 23.3 ps TNS 0.0 ps, hold at FF worst slack 12.4 ps (final)

That route was made with the way results of both halves selected ahead of
the shared compare registers. Its strap pairs, at an offset of 2.7 um, stood
across the east R0 pin edge (72.316 um), which the floorplan check refuses.

RTL change: each half registers its way results
-----------------------------------------------

With the straps moved to 3.26 um the same bank ended at -112.8 ps: the upper
half's write data crossed from the south rows to the east channel and its way
results crossed back to the compare registers in the same cycle. Each half now
registers its own way results at the compare edge, and the decide stage takes
those of the half named by the registered ``s[8]``, so that each stage crosses
between a channel and the south rows once at most. The bank grew to 6,846
synthesized cells. Its placement then met setup at +3.5 ps (estimated wires),
and its routes ended at -31.4 ps (straps at 3.26 um, still across the pin edge):

=============  ===========  ==========  ===========
Class at SS    Placed       Routed      Release 5.0
                                        (placed)
=============  ===========  ==========  ===========
all            +3.5 ps      -31.4 ps    +84.9 ps
SRAM read      +86.2 ps     +114.5 ps   +105.2 ps
SRAM write     +142.2 ps    +58.1 ps    +229.5 ps
compare        +26.1 ps     -3.7 ps     +84.9 ps
decide         +66.4 ps     +41.2 ps    +120.0 ps
write stage    +54.6 ps     -3.7 ps     +99.7 ps
wait list      +87.4 ps     +7.6 ps     +96.9 ps
=============  ===========  ==========  ===========

The RTL of the large table was frozen at this change (commit 23d9d37): the
paths that stay open are wires that the routes lengthen, not logic.

Straps and the first full pass
------------------------------

Straps that keep off both R0 pin edges then gave much worse routes, though
the placements hardly moved:

=======================  =========  ==================  ===========  ================
Channels W/E (um)        Straps     Pair beside the     Routed       Router
                         (um)       west R0 pin edge    setup        violations
=======================  =========  ==================  ===========  ================
23.348 / 23.348          0.86       0.26 um away        -294.6 ps    0
23.48 / 24.944           2.828      1.40 um away        -181.1 ps    0
25.076 / 25.076          1.968      --                  -249.5 ps    401 (route)
26.652 / 23.5            2.76       --                  -402.9 ps    stopped at
                                                        (route)      the route
23.48 / 24.944           2.38       1.85 um away        -547.4 ps    stopped at
                                                        (global)     the route
=======================  =========  ==================  ===========  ================

The last three ran in copies of the tree. A run that repaired setup in the
ECO stage on the extracted wires (at 23.48 / 24.944 um and 2.828 um) reached
-1.5 ps before routing again, and -433.7 ps after the 2,302 changed nets were
routed again, so that repair was not kept. The same netlist's global route
overflowed 1,098 gcell edges at 23.48 / 24.944 um (west 491, east 46, south
rows 522, over the SRAMs 39), and the congestion picture shows the cells
crowded into the lower half of each channel and the south rows' overflow
under the strap columns. The first full pass keeps 23.48 and 24.944 um with
straps at 2.828 um, whose floorplan check passes; its routed setup stays open.

A trial for the closure, in a copy of the tree at 8 threads, spaced the
bank's M5 straps at 5.952 um instead of 2.976 um (the same offset, so no pair
crosses a pin edge): the bank routed with no violation at -50.0 ps after
detailed routing and ended at -116.4 ps after the ECO stage, against -150.2
and -181.1 ps with the straps of the first pass. It is not part of the first
pass. Each ECO round here routes some 2,300 changed nets again and loses
setup to their new detours, which the closure must also take up.

Sign-off of the first full pass
-------------------------------

``make signoff-6.0`` on the work build (stage inputs of commit 8cbceb1, other
runs sharing the machine):

.. code-block:: text

   SIGNOFF OPEN lke_bank_2k (not signed off): 26 passed; open: slack, clocks, electrical
   SIGNOFF FAIL lke_top_2k (not signed off): 27 passed; failed: electrical; open: slack, levels
   check-table-srams: PASS (8), check-table-srams-flat: PASS (64)
   FAIL  SS clk: 1036 registers at ports within 46.1 ps of the mean (bound 41.6 ps)
   FAIL  mode func corner SS: negative slack (setup -181.1 ps, hold 18.2 ps)
   check-budgets: FAIL, 74 failed
   crossing SS setup from clk to axi_clk: +41.2 ps
   crossing SS setup from axi_clk to clk: +43.1 ps
   drop with bumps at 40 um: 1.0573 % VDD, 1.03 % VSS; at 50 um: 1.1051 %, 2.1277 %

Every other step passed: both floorplan checks, the bank's equivalence, the
bank's own checks (scan shift, unknown values, SLVT, spares, SRAM clock
gates, row fill), the top's scan shift, SLVT, cells, flat netlist, scan
chains, spares, bank abstract and row fill, spare reach, light-load power
(bank 36.07 mW, engine 294.88 mW), crossings and path classes. The top's
equivalence target stopped at once, first on the bank view's relative path
and then on the banks' scan inputs, which the RTL ties low; sign-off's
equivalence check, which passed, covers the top, and the step was taken out
of the target. The run's closing summary was lost: the script was edited
while it ran, and bash stopped at its end with an unexpected end of file,
after every step had run and printed its result.
