Release 4.0 six-column derivative
=================================

These runs laid out ``lke_top_l6``, release 3.1's engine in an L of six bank
columns whose notch takes the south row of c2 to c5, on this work tree's build
at 8 threads. The bank was not laid out again for it: ``lke_top_l6`` reads
release 3.1's ``lke_bank_lp`` views, GDS and sign-off report. Setup is the
worst slack at SS and hold at FF, as the final stage of the flow reports them
unless sign-off or ``make lke_top_l6-path-classes`` (one corner a session, the
functional constraints, the routed wires) is named.

=====  =====================================================  ================  ===========================================
Run    Change                                                 Top               Own checks
=====  =====================================================  ================  ===========================================
1      first layout from the five-column scripts, with the    +14.3 / +9.2      budgets fail: u_bank0 rsp_valid 363.9 ps,
       six-column plan                                        (sign-off         u_bank7 scan_in[0] 330.7 ps of 300
                                                              +14.4 / +9.8)
2      every trunk register pulled to within 30 um of its     -11.2 / +1.0      not run (spine clk mean 522 ps at SS
       bank, scan neighbours from the chain's own segment                       against 458 ps)
3      scan neighbours alone                                  -4.9 / +11.9      budgets fail: u_bank0 rsp_valid 331.5 ps,
                                                                                u_bank1 scan_in[3] 298.5 ps
4      response and deferred registers pulled, scan           -11.0 / +4.5      budgets fail: u_bank0 rsp_ctx[5] 385.3 ps
       neighbours taken from every spine flop first
5      buffers on the way from the bank moved with their      +14.9 / +12.8     budgets fail: u_bank1 rsp_valid 323.7 ps,
       registers                                                                u_bank7 rsp_valid 313.4 ps
6      those buffers dropped instead                          -7.1 / +12.5      budgets fail: u_bank7 rsp_valid 328.2 ps
7      repair constraints: paths through bank outputs get     +3.7 / +11.9      pass (sign-off +3.5 / +11.5, but
       513 ps                                                                   synthesis read them: 10,327 cells)
8      synthesis from the functional constraints again        +8.9 / +12.6      pass; one-corner timing -1.3 ps at the
                                                                                release inputs
9      port delays counted from a reference chosen at each    +22.7 / +10.5     pass
       corner                                                 (sign-off
                                                              +18.5 / +9.8)
=====  =====================================================  ================  ===========================================

Run 9 is the layout that was signed off: SIGNOFF PASS for ``lke_top_l6``,
recorded with ``--record`` in runs/signoff.csv, and every own check of both
tops passing (``make checks``).

First placed run
----------------

The first run took release 3.1's floorplan, placement and clock tree scripts
with the six-column plan of ``flow/lke_top/floorplans.json`` and nothing else.
It drew the L as planned (box 300.888 by 203.040 um, notch from x 104.976 um,
acquire and release pins at x 95.841 to 103.977 um) and placed the hub beside
the pin channel. The worst path of each class at placement (ideal clocks) and
after the clock tree stage (propagated clocks, estimated wires), in functional
mode, against release 3.1's top at the same stages:

======================================  ========  ========  ========  ========
Class (setup at SS, ps)                 3.1       4.0       3.1       4.0
                                        placed    placed    tree      tree
======================================  ========  ========  ========  ========
acquire inputs                          +56.3     +61.7     +22.5     +10.1
release inputs                          +51.0     +63.8     +2.9      -0.2
trunk to u_bank7 (c5 in 4.0)            +499.1    +439.0    +429.3    +388.5
u_bank7 to the trunk                    +502.4    +456.7    +401.7    +374.5
response gather                         +49.2     +75.2     +21.8     +44.5
scoreboard                              +44.6     +71.5     +15.2     +24.5
port buffers                            +51.0     +61.7     +2.9      -0.2
crossbar                                +58.8     +68.5     +29.1     +42.1
clk to axi_clk                          +292.0    +302.3    +172.9    +162.1
axi_clk to clk                          +355.9    +353.2    +230.3    +131.5
scan inputs (functional mode)           +54.4     +81.7     +57.8     +45.9
scan outputs (functional mode)          +82.4     +86.0     +26.2     +38.1
acquire outputs                         +106.9    +89.2     +58.3     +38.9
release outputs                         +59.0     +74.6     +39.4     +29.0
======================================  ========  ========  ========  ========

At placement every class of the derivative was as good as release 3.1's or
better, the spine having more room (53.9% against 64.6% of the L less the
banks). After the tree, the port inputs lost 10 to 12 ps more than in release
3.1. The tree reaches 300 um to c5 against 250 um, and its mean insertion at
SS grew from 415.7 to 458.1 ps (the tree stage's estimate), so the derates
take more from the port paths. Route-stage repair with its 25 ps aim brought
them back, and the first sign-off read +14.4 ps setup and +9.8 ps hold. The
bank branches were balanced to within -10.1 to -0.5 ps of the spine's mean
by one delay buffer each (two for ``u_bank4``).

The trunk to c5 and the response gather from it kept more than 370 ps, since a
trunk register stands at each end of the 185 um. The classes that the tree
stage could not show were the partition budgets, which the own checks measure
on the routed layout.

Partition budgets
-----------------

``make checks`` on run 1 failed the partition budgets at SS, in both modes:

.. code-block:: text

   u_bank0  func SS  output max 363.9! rsp_valid
   u_bank1  func SS  output max 325.2! rsp_valid
   u_bank5  func SS  input max  323.6! scan_in[0]
   u_bank7  func SS  input max  330.7! scan_in[0]

Two causes stood behind them. Timing-driven placement sees a bank only through
its view, and with a whole cycle in hand it had put bank 0's response
registers and their clock gate at x 144 um, 100 um east of the pin channel and
beside the response gather (mean x 155 um), while bank 0 stands at x 0 to 44
um. The wire from ``u_bank0/rsp_valid`` to the gate's enable then ran through
two INVx1 with a 167 ps edge, and the gate's setup grew to 140 ps. In the scan
chains, the spine flop ahead of each bank chain was the last of the chain's
own segment of spine flops, and for the chains of banks 5 and 7 that flop
stood a column or two away (bank 7's behind three buffers from
``trunk[5].u_response_register``).

Runs 2 to 8 fixed them, for ``lke_top_l6`` alone (keys of its plan entry and
its own stage constraints), so that release 3.1's top stays as it was:

- The spine flops nearest each bank chain's input, the middle between its two
  chains and its last output are taken out of the pool before the chains are
  cut, and put beside the bank chains (``scan_beside_banks``). Chains stay
  1,072 to 1,073 flops long.
- Each trunk's response and deferred registers, with their clock gates, are
  pulled back along the spine band to within 30 um of their bank's column
  (``trunk_reach_um``). Pulling the request registers too (run 2) made the
  tree 64 ps longer, and was dropped. Global placement had already put
  buffers on the old way (run 4: ``rsp_ctx[5]`` ran x 48.9, 100.7, 151.6,
  121.4, 105.4 and back to the register at 69.8 um, 385.3 ps), so those
  buffers are dropped with the pull (96 in run 9).
- Repair still left weak drivers ahead of the trunk gates (runs 5 and 6),
  because the top's own slack there is over 250 ps. The stages of
  ``lke_top_l6`` therefore read ``constraints/lke_top_l6.repair.sdc``, the
  functional constraints with 513 ps (320 ps less than the period) for every
  path through a bank output. Sign-off and the views read the functional
  constraints alone.

Run 7 passed every budget, but its synthesis had read the repair constraints
too and gave 10,327 cells. Synthesis now reads the functional constraints, and
``lke_top_l6``'s netlist is release 3.1's (run 8, files equal).

Port references
---------------

Run 8 read +8.9 ps in the final stage and -1.3 ps at the release inputs with
the slow corner alone. The port budgets count from the register nearest the
mean clock arrival. A stage that has both corners loaded takes the register
nearest the mean at either corner, while sign-off loads one corner at a time
and takes the register nearest that corner's mean: 432.9 ps against 443.1 ps
at SS here, so sign-off would have given the release inputs 10 ps less than
the stage repaired for. The repair constraints of ``lke_top_l6`` now count the
maximum port delays from the slow corner's reference and the minimum ones from
the fast corner's, as sign-off does. Run 9 then read +22.7 ps in the stage,
+13.6 ps with one corner, and +18.5 ps at sign-off.

Signed-off layout
-----------------

Sign-off of ``lke_top_l6`` (run 9, ``--record``):

.. code-block:: text

   PASS  faults       12 of 12 items passed, 35 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lke_top_l6: 30 passed; not applicable: frozen, antenna, rebuilt, record

``make lke_top-path-classes`` and ``make lke_top_l6-path-classes`` on the
routed tops (ps):

===============================  ===========  ===========  ===========  ===========
Class                            3.1 setup    4.0 setup    3.1 hold     4.0 hold
===============================  ===========  ===========  ===========  ===========
acquire inputs                   +18.2        +14.2        +17.2        +17.1
release inputs                   +13.7        +13.6        +12.8        +6.5
acquire outputs                  +115.4       +110.8       +58.1        +75.2
release outputs                  +65.0        +77.0        +52.1        +54.5
port buffers                     +13.7        +13.6        +12.8        +6.5
scoreboard                       +16.9        +38.1        +17.9        +14.9
crossbar                         +64.7        +67.1        +15.9        +17.0
response gather                  +52.4        +61.6        +18.4        +12.8
clk to axi_clk                   +118.9       +138.7       +40.9        +33.2
axi_clk to clk                   +193.0       +123.3       +57.2        +84.1
scan inputs (functional mode)    +85.9        +61.6        +17.5        +17.0
scan outputs (functional mode)   +88.2        +107.3       +56.1        +55.4
trunk to u_bank7                 +427.3       +379.3       +55.4        +67.5
u_bank7 to the trunk             +396.4       +416.6       +46.8        +70.1
===============================  ===========  ===========  ===========  ===========

The hub stands at the pin channel (x 95.8 to 104.0 um): the port buffers'
cells at a median x of 100.4 um and the scoreboard's at 121.2 um. The
response gather went a column further east (median 161.5 um), toward the
four banks over the notch. It was left there, because its paths keep +61.6 ps
of setup and the trunk from u_bank0 +379.5 ps.

The release inputs' hold (+6.5 ps here, +9.8 ps at sign-off) is the
derivative's thinnest margin, 3 ps below release 3.1's. Those inputs pass the
hash ahead of the port buffer and end on registers whose gated branch lies
later than the reference.

The thinnest partition budget shares (``make checks``, every copy, both
modes):

=================================  ==================================  ==================================
Share                              3.1                                 4.0
=================================  ==================================  ==================================
input, setup, functional pins      224.0 ps (u_bank1 req_hash[13])     202.3 ps (u_bank1 req_tag[5])
input, setup, scan_in              276.3 ps (u_bank5 scan_in[2])       170.5 ps (u_bank6 scan_in[3])
output, setup, functional pins     173.8 ps (u_bank1 rsp_valid)        193.0 ps (u_bank2 init_done)
input, hold                        21.4 ps (u_bank6 scan_in[2])        32.0 ps (u_bank3 scan_in[0])
output, hold                       0.5 ps (u_bank6 scan_out[3])        3.7 ps (u_bank4 scan_out[3])
=================================  ==================================  ==================================

Budgets of 300 ps a side in each mode; a setup share must stay below it and a
hold share above 0 ps.

The clock tree across both levels (``make checks``, check-clock-tree):

=====================================  ==============  ==============
Figure                                 3.1             4.0
=====================================  ==============  ==============
clk mean insertion at SS, top / banks  390.9 / 394.9   413.7 / 426.6
skew between the levels' means, SS     4.0 ps          12.9 ps
skew between the levels' means, FF     7.5 ps          2.9 ps
axi_clk against clk, SS / FF           +14.0 / +2.0    +3.3 / -2.2
=====================================  ==============  ==============

Not run
-------

The bank was not laid out or signed off again for these runs; the sign-off of
``lke_top_l6`` reads release 3.1's ``lke_bank_lp`` report. Runs 2 to 8 were
judged by the flow's final stage and the budget check alone, not by sign-off,
except run 7.
