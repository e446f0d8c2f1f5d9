Release 3.1 power recovery
==========================

These runs laid out both levels of release 3.1 (specification, Power recovery)
from the RTL with each SRAM port's clock behind its own ICGx4, on this work
tree's build at 8 threads. Setup is the worst slack at SS and hold at FF, as
the final stage of the flow reports them unless sign-off or flat timing is
named. The bank was laid out once; runs 2 and 3 changed the top alone.

=======  ==============================================  ===============  ===============  ==================
Run      Change                                          Bank             Top              Own checks
=======  ==============================================  ===============  ===============  ==================
1        SRAM clock gates, hung on the register tree     +18.6 / +14.4    +16.6 / +14.5    budgets fail
         (sign-off)                                      (+36.2 / +14.2)  (+11.5 / +14.2)  (u_bank0 outputs)
2        a bank branch may take its delay buffer when    +18.6 / +14.4    +9.4 / +10.5     pass
         that leaves it up to 15 ps late                                  (flat +7.4)
3        the top's setup repair aims at 25 ps            +18.6 / +14.4    +16.4 / +13.6    pass
         (sign-off)                                      (+36.2 / +14.2)  (+16.2 / +12.6)
=======  ==============================================  ===============  ===============  ==================

Run 3 is the layout that was signed off. Power on the workload is a figure of
the sign-off runs: 22.58 mW a bank and 189.29 mW for the engine (run 1's top
read 189.35 mW), against the goals of 26 and 220 mW and release 3.0's 41.90 and
343.82 mW.

Run 1, SRAM clock gates
-----------------------

The clock tree stage took the eight gates' clock inputs off the clock net,
moved each beside its macro pin and hung all eight straight on leaf nets
(``clknet_leaf_10_clk`` for ways 0 and 1, ``clknet_leaf_9_clk`` for ways 2 and
3). ``make lke_bank-sram-clocks`` on the routed bank:

.. code-block:: text

   lke_bank final at SS: 1823 registers from 203.7 to 226.1 ps, mean 210.4 ps
   gen_way[1].u_sram.u_macro/wclk: clock at 204.9 ps, -5.5 ps from the mean, rising edge 77.2 ps, driven by gen_way[1].u_sram.u_write_gate.gen_x4.u_cell/GCLK (ICGx4_ASAP7_75t_R)
   worst setup slack of the read paths from the SRAM outputs: 108.4 ps
   lke_bank final at FF: 1823 registers from 115.6 to 126.9 ps, mean 121.5 ps
   gen_way[3].u_sram.u_macro/wclk: clock at 110.5 ps, -11.0 ps from the mean, rising edge 33.7 ps, driven by gen_way[3].u_sram.u_write_gate.gen_x4.u_cell/GCLK (ICGx4_ASAP7_75t_R)
   worst hold slack of the SRAM inputs: 23.4 ps

Every pin lies within 5.5 ps of the registers' mean at SS and up to 11.1 ps
ahead of it at FF, with a 77 ps edge at SS where release 3.0's buffer gave
about 122 ps. The read paths gained 23 ps at sign-off (+111.3 against +88.1 ps) and the
SRAM inputs kept their hold (+23.1 ps). The bank's power fell from 41.90 to
22.58 mW, of which the macros from 39.48 to 20.27 mW, close to the plan's
estimate of 22.74 mW.

The bank's setup fell from +68.0 to +36.2 ps at sign-off. Its worst paths
start at ``write_data`` and ``write_way_enable`` and end in the compare stage
and the wait list. The write stage's gate ``u_write_gate`` now shares a leaf
buffer with the SRAM gates of ways 2 and 3, whose edge there is 55 ps against
19 ps in release 3.0, so the write registers launch 17 ps later, and a new
placement made the data paths 23 ps longer. The bank has no limit on its
internal slack beyond zero, so this was accepted.

``make checks`` failed the partition budgets at SS, in both modes:

.. code-block:: text

   FAIL  func SS output rsp_release_error: min share -9.4 ps in u_bank0 beyond 0 ps (u_bank0; far end trunk[0].u_response_register.data_out[1]$_DFF_P_/D)
   FAIL  func SS output scan_out[3]: min share -7.5 ps in u_bank0 beyond 0 ps (u_bank0 u_bank6; far end trunk[0].u_deferred_register.data_out[7]$_DFF_P_/SI)

The top's clock tree stage pads each bank's ``clk`` branch with LVT buffers
while a buffer brings the bank's registers closer to the spine's mean. u_bank0
was 13.2 ps early, one buffer (about 26 ps) would have left it slightly more
than that late, so it got none, while the other seven took theirs and ended 2
to 13 ps late. Its registers then ran 35 ps ahead of u_bank1's (mean late
arrival 401.4 against 436.4 ps at SS), which spends its outputs' hold budget at
the trunk registers.

The first sign-off run of this top was started while ``make flat-timing``
remade both levels beneath it, because the clock tree script had changed
(the 10 ps guard). The remade files were identical to the ones that it
replaced, but the run was not used, and both levels were signed off again with
``--record``.

Run 2, bank branches
--------------------

A bank's branch now takes a delay buffer that leaves it at most 15 ps late,
the bound that the banks may lie from the spine's mean, because an early bank
spends its outputs' hold budget (a few ps) and a late one its inputs' (40 ps
or more). u_bank0 took its buffer and sits 13.4 ps late, and the budgets pass
(its worst output hold share is now +19.5 ps). The new tree moved the top's
port inputs to +9.4 ps in the flow and +7.4 ps in flat timing, within the
repair's margin of 10 ps.

Run 3, setup margin of the top
------------------------------

The port inputs end where the setup repair stops, at its 10 ps margin, and
read up to 5 ps lower at sign-off, so the top's repair after global routing
now aims at 25 ps. The bank keeps 10 ps and was not laid out again. The repair
reached +9.3 ps on the global routes and +16.4 ps after detailed routing:

.. code-block:: text

   timing: setup at SS worst slack 0.6 ps TNS 0.0 ps, hold at FF worst slack 4.4 ps TNS 0.0 ps
   timing: setup at SS worst slack 9.3 ps TNS 0.0 ps, hold at FF worst slack 10.0 ps TNS 0.0 ps
   timing: setup at SS worst slack 16.5 ps TNS 0.0 ps, hold at FF worst slack 6.7 ps TNS 0.0 ps

Sign-off gave +16.2 ps and +12.6 ps, flat timing +16.5 ps. The worst path is a
release input (``rel0_req_valid``) into its port buffer's count, as in release
3.0. The top's SLVT share is 14.4% (release 3.0: 12.9%).

Flat timing against sign-off
----------------------------

In release 3.0 flat timing read +9.1 ps and the top's sign-off +21.1 ps on the
same path, ``rel0_req_data[1]`` into port 2's buffer, which never enters a
bank. A session of each, reading what each had read, split the path:

==================================  ========  ========
Piece, release 3.0, SS (ps)         Flat      Sign-off
==================================  ========  ========
launch, at the budget's reference   441.4     430.2
input delay                         500.0     500.0
data path in the top                215.5     215.5
data path in a bank                 0         0
capture clock                       373.5     374.3
setup time                          13.2      13.5
slack                               9.4       21.1
==================================  ========  ========

The port budgets count from the register nearest the mean clock arrival.
Sign-off reads the banks as macros and takes the mean over the top's 2,577
registers (403.6 ps). Flat timing took it over the banks' 14,616 registers
too, which moved the mean to 413.4 ps and the reference from a register of the
gather to ``u_bank4/compare_tag[5]``, 10.8 ps later with the derate. The rest
is 0.6 ps on the clock path to the reference, 0.3 ps of the top's parasitics
(the flow's against sign-off's extraction) and 0.3 ps between the two timers.
Sign-off's figure is the right one, because the budgets are the top's. Flat
timing now takes the reference from the top's own registers and prints it. On
release 3.1 the two read +16.5 and +16.2 ps, and the top-only means 390.9 and
389.7 ps.

The same sessions timed the worst path through each of the 712 bank pins on
both sides. The bank's view is optimistic at its input pins by up to 27.7 ps in
release 3.1 (22.5 ps in release 3.0), because its pin capacitance leaves out
the bank's own wire, and within -12.2 to +4.3 ps at its outputs. Every crossing
keeps at least 301.7 ps of slack, so this is listed and not fixed.

Paths by class
--------------

Sessions on both releases' sign-off databases, one corner each, reproduced
each sign-off's worst setup and hold slack to the last digit and gave the
worst path of each class (the class table of the specification's section
"1.2 GHz grade"). Hold at FF moved by at most 11 ps in any class.

======================================  ========  ========
Class, setup at SS (ps)                 3.1       3.0     
======================================  ========  ========
worst, register to register             36.2      68.0
period counter                          166.2     206.0
prescaler into the periods              166.2     243.2
compare-ahead into write data           49.8      68.8
wait list                               45.1      86.4
oldest-context compare                  71.3      76.7
hash and lock compare                   75.2      129.8
SRAM read                               111.3     88.1
SRAM clock gate enables                 316.5     --
request inputs (vs. 300 ps)             290.0     321.8
response outputs (vs. 300 ps)           286.3     288.6
======================================  ========  ========

======================================  ========  ========
Class, setup at SS (ps)                 3.1       3.0     
======================================  ========  ========
acquire inputs                          22.6      23.0
release inputs                          16.1      21.1
acquire outputs                         120.8     120.6
release outputs                         96.2      83.5
AXI4-Lite inputs                        346.4     357.8
AXI4-Lite outputs                       389.6     410.2
scoreboard                              51.6      33.0
port buffers, worst                     43.2      42.7
request crossbar                        74.2      66.9
response gather                         100.5     113.5
``clk`` to ``axi_clk``                  129.5     147.9
``axi_clk`` to ``clk``                  198.2     65.2
trunk to the banks' pins                315.4     337.4
======================================  ========  ========

The bank lost setup on most classes, its worst paths starting at the write
stage's registers, while the SRAM read gained 23 ps. At the top the ``axi_clk``
to ``clk`` crossing gained from the new tree, and the release inputs stay the
worst class. The port buffers' worst register path is
the release 0 buffer's count (+43.2 ps).

Light load and drop
-------------------

``make power-light`` runs sign-off's power check on the testbench's run
``test=latency``. Its first top run counted no bank (5.17 mW, the spine
alone), because sign-off takes a hardened block's power from a whole sign-off
run only, so the top's copy now states the bank's light-load figure as its
macro power. Release 3.0 was measured the same way by hand in the clone that
``make release-3.0`` builds.

=================================  ===========  ===========
Light load (mW)                    Release 3.1  Release 3.0
=================================  ===========  ===========
bank                               16.39        40.57
engine                             136.32       329.73
=================================  ===========  ===========

``make lke_top-ir-margin`` read 1.28% (VDD) and 1.24% (VSS) with bumps at
40 um, and 1.68% and 2.59% at 50 um, where VSS is over the 2.4% limit.
Sign-off read 1.03% with the bump map.

Not done
--------

The register enables, held trunk data and downsizing of the plan were not
built, because the SRAM gates alone met both goals with more than 10% in hand.
The bank's setup loss of 32 ps was traced to its paths but not recovered.
