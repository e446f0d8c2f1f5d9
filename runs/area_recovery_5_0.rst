Release 5.0 area recovery
=========================

These runs laid out ``lke_bank_ar`` and ``lke_top_ar``, release 3.1's engine in
a narrower bank and a narrower five-column L, on this work tree's build at 8
threads. Both levels take release 3.1's synthesized netlists (``make
check-same-netlists``). Setup is the worst slack at SS and hold at FF, as the
final stage of the flow reports them unless sign-off, ``make
LEVEL-path-classes`` (one corner a session, the functional constraints, the
routed wires) is named.

=====  ===================================================  ================  ================  ==========================================
Run    Change                                               Bank              Top               Result
=====  ===================================================  ================  ================  ==========================================
B1     first layout of the bank from its plan: 41.04 x      +21.1 / +10.3     --                sign-off +28.6 / +12.9 ps, faults fail:
       86.40 um, halos 1.08 and 0.54 um, ring 0.54 um,      (sign-off                           the spare check's clean run, a register
       SRAM gates kept off leaves that clock a register     +28.6 / +12.9)                      20.47 um from its spare (bound 20)
       gate, 9 spare clusters
T1     first top: synthesis against lke_bank_ar's view      --                --                10,473 cells against release 3.1's 10,451
T2     synthesis against release 3.1's bank view            --                --                netlist equal to release 3.1's; placement
                                                                                                stops at DPL-0033, taps under the channel
                                                                                                blockages
B2     write stage's gate hung where its registers launch   +33.0 / +13.7     --                sign-off PASS, +48.2 / +13.1 ps
       with the others, 10 spare clusters
T3     channel blockages between the taps at the rows'      B2                +27.3 / +10.0     sign-off drc fails M4.S.2 and M4.W.3 in
       ends                                                                                     three bank copies at the east SRAMs' pin
                                                                                                edge (+31.4 / +11.3 ps otherwise)
B3     M5 strap pairs kept off the SRAMs' pin edges         +40.8 / +14.2     +40.0 / +11.8     bank sign-off PASS +53.7 / +13.8 ps;
       (offset 2.7 um)                                                                          top sign-off +39.5 / +9.8 ps, own checks
                                                                                                fail the budgets: u_bank3 scan_in[3]
                                                                                                309.9 ps of 300
T4     spine's scan flops beside each bank chain's ends     B3                +19.0 / +10.5     sign-off +20.3 / +7.7 ps, budgets pass,
       taken first                                                                              largest share u_bank1 rsp_valid 287.1 ps
T5     response and deferred trunk registers within 30 um   B3                +33.1 / +10.0     sign-off +34.3 / +8.8 ps, largest share
       of their bank                                                                            279.7 ps, release inputs' hold +5.1 ps
T6     repair constraints: port budgets from a reference    B3                +24.9 / +11.8     sign-off +23.1 / +12.0 ps, largest share
       chosen at each corner, 513 ps through bank outputs                                       254.3 ps, release inputs' hold +10.6 ps
=====  ===================================================  ================  ================  ==========================================

B3 and T6 are the layouts that were signed off and recorded with ``--record``
in runs/signoff.csv, with every own check of both levels passing (``make
checks``). Release 3.1's bank and top and release 4.0's top, rebuilt with the
scripts of every run from B2 on, stayed byte-equal in netlist, DEF and GDS to
their clean runs.

First placed run
----------------

The first placement of the bank (B1) started the same netlist at 52.56% of the
free core (1,119.9 um2 of 2,130.5 um2), against 53.61% in release 3.1, because
the thinner halos give back more than the narrower core takes. The channel
between the SRAM columns keeps its 21.08 um of rows, and the region south of
the SRAMs grows from 14.86 to 17.58 um. The worst path of each class (``make
lke_bank-path-classes`` and ``make lke_bank_ar-path-classes``, with
``CLASS_STAGE=place`` for the placements) on release 3.1's bank and on
lke_bank_ar's placement and routed layout (B3):

=====================================  ========  ========  ========  ========
Bank class (setup at SS, ps)           3.1       5.0       3.1       5.0
                                       placed    placed    routed    routed
=====================================  ========  ========  ========  ========
all                                    +37.3     +84.9     +18.6     +40.8
SRAM read (from the SRAM outputs)      +109.7    +105.2    +108.4    +74.7
SRAM write (to the SRAM inputs)        +330.7    +229.5    +229.6    +203.7
compare stage                          +65.2     +84.9     +18.6     +45.8
decide (compare to write and outputs)  +124.7    +120.0    +54.1     +61.6
write stage (from ``write_*``)         +44.5     +99.7     +18.6     +40.8
wait list                              +37.3     +96.9     +29.7     +40.8
input ports                            +391.2    +393.7    +284.0    +275.4
output ports                           +286.1    +285.9    +219.6    +221.3
all, hold at FF                        -8.4      -7.8      +14.4     +14.2
SRAM write, hold at FF                 -1.1      -7.1      +23.4     +28.8
=====================================  ========  ========  ========  ========

The placed columns have ideal clocks, so a negative hold there is repaired by
the tree stage. The placed 5.0 column is the placement of B2, with its tenth
spare cluster, which B3 kept. B1's own placement read +84.1 ps at SS. The
SRAM read paths lost 33.7 ps against release 3.1's and keep +74.7 ps, the
least of the routed bank's classes after the 40.8 ps of the write stage and
the wait list.

The top's classes at placement (T2, ideal clocks, estimated wires, functional
mode), against release 3.1's top at the same stage:

======================================  ========  ========
Top class at placement (ps)             3.1       5.0
======================================  ========  ========
all, setup at SS                        +44.6     +41.3
acquire inputs                          +56.3     +61.6
release inputs                          +51.0     +41.3
acquire outputs                         +106.9    +72.5
release outputs                         +59.0     +76.1
scoreboard                              +44.6     +42.8
port buffers                            +51.0     +41.3
response gather                         +49.2     +53.7
crossbar                                +58.8     +58.9
``clk`` to ``axi_clk``                  +292.0    +292.9
``axi_clk`` to ``clk``                  +355.9    +368.0
scan inputs, functional mode            +54.4     +53.5
scan outputs, functional mode           +82.4     +76.6
trunk to ``u_bank0`` (farthest west)    +422.5    +373.8
``u_bank0`` to the trunk                +507.4    +456.6
trunk to ``u_bank7`` (farthest east)    +499.1    +514.5
``u_bank7`` to the trunk                +502.4    +531.4
all, hold at FF                         -6.6      -6.4
======================================  ========  ========

Every class stood within a few ps of release 3.1's except the release inputs
(-9.7 ps) and the acquire outputs (-34.4 ps, with 72.5 ps left), and the
trunk to and from ``u_bank0`` (-49 ps with more than 370 ps left). The release
inputs' pins stand at x 132.885 to 141.021 um, 13.5 um west of release 3.1's,
and their port buffers follow the hub, so the class moved with the placement,
not with the bank's height, which is release 3.1's.

Global routing
--------------

The bank's global route ends with 532 gcell edges over their adjusted
capacity by 587 tracks (release 3.1: 192 by 203), 501 of the 542 entries of
its congestion report between the SRAM columns (release 3.1: 128 of 135), all
with free tracks on other layers. The halo on the SRAMs' pin edges is half
release 3.1's, so the pins' wires and the cells crowd the same 21.08 um of rows.
The detailed route ends with no violation, as release 3.1's did, so the halos
were kept. The top's global route ends with 3 gcell edges over by one track,
all at the hub (release 3.1: 12), since the channels' spilled cells moved into
the spine band without crowding it.

.. image:: ../doc/images/lke_bank_congestion.png
   :alt: Overflowing gcell edges of release 3.1's bank (left) and of lke_bank_ar (right), boxed in red on the routed cells

The final rows hold 62.34% of cells (taps in, fill out) in the bank against
64.16% in release 3.1, and 26.6% in the top's spine band against 24.4%
(``scripts/area-by-part`` on the final DEFs). The plain channels hold their
taps alone.

Causes and fixes
----------------

Synthesis of the top (T1). Synthesis reads the bank's timing view for the
paths through the bank's pins, and lke_bank_ar's view has other arcs, so the
top's netlist came out with 10,473 cells. Release 5.0 keeps release 3.1's
netlists, so lke_top_ar is synthesized against release 3.1's bank view, and its
layout stages read its own bank.

Taps under the channel blockages (T2). ``check_placement`` refuses a fixed cell
under a placement blockage (DPL-0033). The blockages now run between the taps
at both ends of each channel row.

Write stage (B1, B2). The tree builder took the write stage's clock gate for a
sink and put it behind two leaf buffers, so its registers' clock arrived at
239.9 ps against a mean of 225.5 ps for all registers and 227.8 ps for the
compare stage that they feed (release 3.1: 222.1, 210.4 and 212.5 ps). The
bank's worst paths ran from ``write_data`` to the compare stage (sign-off
+28.6 ps). The tree stage now tries the gate on the nearest nets of the
ungated tree and keeps the one that brings its registers to the mean:

.. code-block:: text

   u_write_gate.gen_x1.u_cell: 42 registers at 225.2 ps against a mean of 214.1 ps, from clknet_leaf_14_clk
   u_write_gate.gen_x1.u_cell: none from clknet_leaf_12_clk, registers at 210.8 ps against a mean of 213.9 ps

The write stage's worst path is +40.8 ps in the routed bank (release 3.1:
+18.6 ps), and sign-off went from +28.6 to +48.2 ps.

Spare reach (B1). With 9 clusters, as in release 3.1, the clusters placed after
global placement reached every register within 16.97 um, but the final layout
left ``written_data[13]`` 20.47 um from its inverter. The plan gives the bank
10 clusters, whose farthest register is 14.50 um away at placement.

Strap pairs at the SRAMs' pin edge (T3, B3). The bank's M5 straps run in
VDD and VSS pairs 1.08 um wide every 2.976 um. At release 3.1's offset of
1.5 um, one pair straddled the pin edge of the east SRAMs at x 32.14 um, and
the vias to the macro's M4 bars broke the M4 rules there:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 395 s
           fail rule/M4.S.2: 70 of 'Min. horizontal spacing between M4 : 40nm' at (122.91, 191.58) in lke_top, ...
           fail rule/M4.W.3: 126 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

The bank's own drc had drawn 36 of its 45 windows and missed them. An offset of
2.7 um leaves every SRAM edge between two pairs. The bank's drc then passed on
its run and on seeds 11, 12 and 13 (``signoff run --only drc --seed``).

Scan inputs (B3, T4). Without release 4.0's scan stitch, u_bank3's scan inputs
took 306.8 and 309.9 ps of their 300 ps at SS, from a spine flop a column away
through a slew buffer. Taking the spine flops nearest each bank chain's ends
first brought every scan input within 254.3 ps (T6).

Bank outputs and hold at the ports (T4 to T6). With the scan stitch alone,
u_bank1's ``rsp_valid`` took 287.1 ps of its 300 ps on the way to its trunk
register's clock gate. Pulling the response and deferred trunk registers to
within 30 um of their bank (T5) took it to 259.8 ps and sign-off setup to
+34.3 ps, but the release inputs kept +5.1 ps of hold in one-corner timing
while the stages, with both corners loaded, saw +10 ps. That is release 4.0's
mismatch of the port budgets' reference register, and release 4.0's repair
constraints mend it: the stages of lke_top_ar now read
``constraints/lke_top.repair.sdc`` too (T6):

=====================================  ========  ========  ========  ========
Figure (ps)                            T4        T5        T6        3.1
=====================================  ========  ========  ========  ========
sign-off setup at SS                   +20.3     +34.3     +23.1     +16.2
sign-off hold at FF                    +7.7      +8.8      +12.0     +12.6
release inputs, hold at FF (classes)   +8.1      +5.1      +10.6     +12.8
largest input share (scan_in)          227.7     279.7     254.3     276.3
largest output share                   287.1     259.8     177.9     --
smallest output hold share             9.1       5.3       3.1       0.5
=====================================  ========  ========  ========  ========

The shares are those of ``make check-budgets`` at SS and FF in both modes.
Release 3.1's figures are those of its clean run and its run record.

What was not run
----------------

The top's drc draws 97 of its 483 windows each run. The plain channels hold
taps and no fill, because the blockages keep the filler out too, and
sign-off's drc passed on the windows that it drew.
