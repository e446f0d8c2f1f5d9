lke_top, static drop at the measured power
==========================================

Sign-off read 5.88% of static drop on VDD and 5.65% on VSS at the top, against
its 2.2% share, with each bank counted at its own run's 38.3 mW:

.. code-block:: text

   FAIL  ir   drop/VDD: 5.8826 % (at most 2.2), 41.2 mV at u_bank0 (22.116, 159.84)
              drop/VSS: 5.6509 % (at most 2.2), 39.6 mV at u_bank7 (228.402, 159.836)

The average drop was only 1.6 mV, so the worst points were local to the banks.
The sign-off check's own drop script was run again outside sign-off on the same
layout with one layer's sheet resistance cut to a tenth at a time, to find the
layer that carries the drop:

===================  ==========
Layer cut to 1/10    VDD drop
===================  ==========
none                 5.88%
M5                   1.81%
M6                   5.01%
M7                   5.08%
M8 and M9            4.83%
vias V5 to V8        5.45%
===================  ==========

The drop lay on M5. A bank's supply pins were M5 straps 0.12 um wide, and at
the top a bank's whole current runs along them to the vias of the top's M6
straps, which stood every 5.4 um. The bank's straps were widened to 0.504 um at
the same pitch, the top's M6 straps put at a 2.7 um pitch, so that vias land on
each bank strap twice as often, and the M7 straps at a 5.4 um pitch. Both levels
were rebuilt and routed clean, and the same script read the new layout:

=====================  ==========  ==========  ==========
Grid                   VDD drop    VSS drop    Top setup
=====================  ==========  ==========  ==========
as signed off          5.88%       5.65%       +22.2 ps
M5 0.504, M6 2.7       2.12%       1.93%       +21.4 ps
and M7 5.4             1.50%       1.74%       +19.6 ps
=====================  ==========  ==========  ==========

The last grid is kept. The setup slack is the flow's own at SS after routing.
Note: the top's sign-off of commit 6910076 read 1.75% on VDD and 1.51% on VSS on the
kept grid, so the VDD and VSS figures of the last row appear to be swapped.
The whole sign-off of both levels then ran on it; its figures are in the run
table.
