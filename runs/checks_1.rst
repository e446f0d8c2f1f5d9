Own checks on the routed levels
===============================

``make checks`` ran every own check on the routed bank and the routed top of
commit 3d291f8. All passed.

=========================  ====================================================
Check                      Result
=========================  ====================================================
scan shift, bank           4 chains of 454 to 456 flops, 0.4% apart
scan shift, top            16 chains on clk of 1,068 to 1,071 flops (0.3%
                           apart), 1 chain of 79 flops on axi_clk
four-state simulation      13 control outputs known in all 481 samples
SLVT share                 4.8% in the bank, 5.1% in the top
cells as placed            8 x 7,506 + 14,603 = 74,651, against 194,000 planned
clock tree, SS             clk: spine mean 536.4 ps, bank copies 544.2 ps (7.8 ps
                           apart), port registers within 15.0 ps of the mean;
                           axi_clk 47.7 ps after clk
clock tree, FF             clk: 279.5 and 281.0 ps (1.6 ps apart), port
                           registers within 9.2 ps; axi_clk 14.1 ps after clk
flat timing, func          SS setup +11.5 ps, hold +11.9 ps; FF setup +180.7 ps,
                           hold +1.9 ps
flat timing, shift         SS setup +7.59 ns, hold +11.9 ps; FF hold +1.9 ps
=========================  ====================================================

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  (ps)
   func   SS           11.5        0.0       11.9        0.0
   func   FF          180.7        0.0        1.9        0.0

Flat timing reads the worst setup 10.7 ps below the top's own sign-off (+22.2
ps), because the top's view of a bank leaves out the paths inside it and flat
timing joins the trunk paths across the boundary with both levels' wires. Hold
at FF keeps 1.9 ps flat, which is thin: a later ECO should add hold margin at
the bank's pins.

After the grid change of the drop record, both levels were rebuilt and the own
checks ran again on the new layouts. All passed.

=========================  ====================  ====================
Figure                     Before                After
=========================  ====================  ====================
SLVT share, bank and top   4.8%, 5.1%            1.7%, 6.7%
cells as placed            74,651                74,685
clk, spine and banks, SS   536.4, 544.2 ps       531.1, 543.7 ps
port registers, SS         within 15.0 ps        within 21.9 ps
axi_clk after clk, SS      47.7 ps               18.9 ps
flat setup, SS             +11.5 ps              +8.4 ps
flat hold, FF              +1.9 ps               +9.4 ps
=========================  ====================  ====================

The scan chains and the four-state simulation gave the same results as before.
