1.2 GHz grade closure
=====================

These runs laid out both levels of the 1.2 GHz grade (specification, 1.2 GHz
grade) from release 2.1's RTL, with ``clk`` at 833 ps and ``axi_clk`` at
1,666 ps, on this work tree's build at 8 threads (6 in runs 1 and 2). Setup is
the worst slack at SS and hold at FF, both on extracted wires, as the final
stage of the flow reports them, unless sign-off is named. The top reads the
bank of the same run.

=======  ==============================================  ===============  ===============  ===================
Run      Change                                          Bank             Top              Spares
=======  ==============================================  ===============  ===============  ===================
1        first layouts, RVT clock trees, functional      +29.6 / +13.3    +2.6 / +10.4     not checked
         trunk budgets 275 ps
2        LVT clock tree buffers                          +28.6 / +11.3    +11.7 / +11.9    not checked
3        functional trunk budgets 300 ps                 +42.4 / +14.4    +24.7 / +12.8    fail, both levels
         (sign-off)                                      (+53.2 / +12.3)  (+26.0 / +12.4)
4        a region for the response gather                +42.4 / +14.4    -101.5 / +1.0    not checked
5        registers pulled within 28 um of the band       +42.4 / +14.4    +11.9 / +12.8    top 30.7 um
6        the same, port buffers left out of the pull     +42.4 / +14.4    +5.8 / -0.3      top 38.9 um
7        second hold round in the ECO stage              +42.4 / +14.4    +5.8 / -0.3      top 38.9 um
8        hold pads in front of the early gate input,     +31.4 / +14.2    +17.3 / +0.1     bank 16.7 um,
         spare centres pulled by a cost                                                    top 39.6 um
9        pads with the margin, port buffers pulled too   +31.4 / +14.2    +20.9 / +13.7    bank fails 20.3 um
10       nearest spare centre stepped too                +59.1 / +14.0    -2.6 / +1.5      pass
11       LVT delay buffers on the top's branches         +59.1 / +14.0    +21.5 / +9.2     pass
=======  ==============================================  ===============  ===============  ===================

The spares column gives the farthest register from a cluster centre at
placement where ``make check-spares`` was not run, and the check's verdict
otherwise. Run 11 is the layout that was signed off.

Run 1, RVT clock trees
----------------------

Both levels closed at the first try, the top by 2.6 ps. Its worst paths were
the release inputs into the port buffers, each with about 76 ps of hold buffers
at SS in front of the last XOR of the key hash:

.. code-block:: text

   rel0_req_data[28] (in)                      1063.1 ^
   hold5411/Y (BUFx4_ASAP7_75t_R)       42.7   1198.4 v
   hold9795/Y (BUFx2_ASAP7_75t_R)       33.4   1231.7 v
   port[2].u_buffer.entry[0].data_q[28]/D      1246.9 ^
   clock network delay (propagated)     544.1  (input reference), 476.8 (capture)
   slack (MET)                                 2.6

The input delay counts from the mean clock arrival at the registers, 544 ps
at SS, so the derate took about 5% of 544 ps at the reference and again at the
capturing register, and at FF the same tree made the hold that the buffers
paid for.

Run 2, LVT clock tree buffers
-----------------------------

The trees of both levels were built from LVT buffers (clock gates stay RVT).
The bank's insertion fell from 271-283 to 212-217 ps and the spine's mean from
544 to 434 ps at SS. The top gained 9.1 ps of setup and 1.5 ps of hold, and its
worst paths spread over the AXI4-Lite crossing, an AXI4-Lite input, the release
inputs and the port buffers' own paths, all within 2 ps.

Run 3, trunk budgets of 300 ps
------------------------------

The fresh reading of the plan found that the top's share of a trunk path does
not scale with the period (design review, G2), so the partition's functional
ports went back to 300 ps. Both sign-offs then passed every check but the
bookkeeping ones (``record``, and ``levels`` behind the bank's), and ``faults``,
whose spare entries failed because the spare check failed on the clean
layouts. ``make checks`` passed every other own check (54 s):

.. code-block:: text

   FAIL  one: the farthest register, u_wait_list.gen_slot[31].lock[21]$_DFF_P_, is 21.49 um from spare_05_one_0 (bound 20 um)
   FAIL  flop: the farthest register, u_gather.response_data[26]$_SDFF_PP0_, is 79.00 um from spare_08_flop_0 (bound 40 um)

The top's placer had put 40 of the response gather's registers down the channel
between c2 and c3 next to the release pins (``u_gather.response_data[26]`` at
y 10.8 um, 75.6 um below the spine band), where the plan allows no spare. In
release 2.1 none of them left the band by more than 31.6 um.

Runs 4 to 6, the gather's registers
-----------------------------------

A region over the band and 24 um on either side, east of the AXI4-Lite slave's
region, kept the gather in place but acted as a fence: the hub's cells were
pushed out of the band into the channels and the notch's edge, and the top
missed setup by 101.5 ps. It was dropped.

Moving every register that global placement left more than 28 um outside the
band back along its channel, before the scan stitch and the spares, put the
top's farthest register 30.7 um from a cluster centre (run 5). Leaving the port
buffers out of the move (run 6) let them stay 39 um down the channels and moved
the hold of a release input below zero; the pull covers them again from run 9.

Runs 7 to 9, hold ends that repair leaves
-----------------------------------------

In run 6 the ECO stage ended at -0.3 ps hold on
``port[3].u_buffer.entry[0].data_q[3]``, and a second round of hold repair on
the re-extracted wires (run 7) did not move it:

.. code-block:: text

   final |  5 | 17 | 0 | +0.0% | -0.831 | -0.831 | port\[3\].u_buffer.entry\[0\].data_q\[3\]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The end's early path runs from ``rel1_req_data[2]`` through two input buffers
into operand A of an XOR3 (``_17596_``), whose other operands come late through
the rest of the hash (40.4 ps of setup at SS), so a buffer in front of the
register delays the late path too. A buffer in front of ``_17596_/A`` alone took
that end from -0.3 to +11.6 ps in a session on the final database. The ECO stage
now does that for every end that repair leaves short of its margin, where the
late paths through that input keep at least 40 ps (runs 8 and 9).

The bank's spare check failed at 20.30 um in run 9. From run 8 the centres'
search also pulls the three centres nearest to the farthest register toward it and
judges each move by the fourth power of the distances, which took the bank's
farthest register from 17.90 to 16.69 um; stepping the nearest centre by 1 and
3 um as well (run 10) took it to 14.84 um, and the spare check passed at both
levels.

Runs 10 and 11, the crossing's hold buffers
-------------------------------------------

Run 10 missed setup by 2.6 ps on ``u_axi_slave.inject_bank[0]`` to
``u_core_registers.bank_inject_parity[7]``, an ``axi_clk`` to ``clk`` path with
13 hold buffers (about 440 ps at SS). The top pads the banks' and ``axi_clk``'s
branches to the spine's mean at SS with delay buffers, which were still RVT.
With the tree in LVT, ``axi_clk`` came 20 ps ahead of ``clk`` at FF, and the
crossing's hold, with its 58 ps of uncertainty, took the rest. LVT delay buffers
(run 11) left ``axi_clk`` 8 ps ahead at FF:

.. code-block:: text

   run 10: clock at FF: spine clk mean 249.1 ps, axi_clk mean 229.3 ps
   run 11: clock at FF: spine clk mean 252.0 ps, axi_clk mean 243.9 ps
   run 11: timing: setup at SS worst slack 21.5 ps TNS 0.0 ps, hold at FF worst slack 9.2 ps TNS 0.0 ps

Starting utilization
--------------------

The bank's floorplan stage keeps the 1.1 GHz grade's core and fails above 54%.
It was seen to fail on the netlist of the default synthesis effort, made again
with the current constraints into a scratch folder and given to the floorplan
script there:

.. code-block:: text

   cell area 1128.7 um2, blocked 1459.3 um2, core 42.12 x 84.24 um, starting utilization 54.03%
   Error: floorplan.tcl, 50 the netlist starts at 54.03% of the free core, over 54%

The highest effort's netlist starts at 53.45% (1,116.5 um2). The first default
netlist, under the trunk budgets of 275 ps, had 1,128.8 um2 (54.04%).

Not done
--------

Each layout change moved the top by up to 20 ps either way through the
placement alone (runs 8 to 11 differ by their spare centres and pads), so no
single change's gain is known better than that. The specification's class
table gives release 2.1's figures from sessions on its sign-off databases and
the grade's from sessions on run 11's.
