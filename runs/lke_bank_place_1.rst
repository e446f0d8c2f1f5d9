lke_bank, first placement
=========================

This run took the first complete bank RTL through synthesis, floorplan, placement and the partition
views, and proved the placed netlist equal to the RTL. It set the bank's outline from the real cell
area rather than the plan's estimate.

Synthesis gave 5,419 cells and four SRAMs (1,768 registers), a quarter of the 22,000 cells that the
plan expected. The SLVT share is 2.3%. With the flops swapped for their scan twins the cell area is
1,063 um2, so the core came out 41.4 by 82.9 um at 54% of the area left beside the SRAMs and their
2.16 um halos, against the planned 55 by 110 um. The four SRAMs fill 67 um of the core's height, in
two columns along the long edges with their pins facing the middle.

Timing after placement is met at SS with ideal clocks. The worst paths start at the write-way
register of the decide stage and at the read hash of the compare stage:

.. code-block:: text

   32.9 ps  depth 15  write_way_enable[1]$_DFF_P_/QN -> write_data[0]$_SDFF_PP0_/D
   38.3 ps  depth 13  write_way_enable[1]$_DFF_P_/QN -> u_wait_list.gen_slot[19].rank[2]$_DFFE_PP_/D
   42.9 ps  depth 16  read_hash[26]$_DFF_P_/QN -> compare_oldest_context[7]$_DFF_P_/D

=====================  ==========================
Figure                 Value
=====================  ==========================
Stage reached          placement, views
Cells (synthesis)      5,419 and 4 SRAMs
Cells (placed)         6,429, taps included
Cell area (placed)     1,113 um2
Die                    43.58 x 85.05 um
Utilization            56.5% of the rows
Setup WNS / TNS (SS)   +32.9 ps / 0 ps
Hold WNS (SS, ideal)   -5.5 ps
Placement overflow     0.099
Equivalence            equivalent (scan_en = 0)
Floorplan check        passed
=====================  ==========================

Not checked in this run: clock tree, routing, hold at the fast corner, the scan shift simulation and
sign-off's early run. The hold figure has ideal clocks and no hold repair. The SRAM's timing view is
typical only, so paths through it are estimates.
