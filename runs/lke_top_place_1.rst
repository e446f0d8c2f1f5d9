lke_top, first placement
========================

This run took the first complete spine RTL (``SB_ENTRIES`` = 32) through
synthesis with the banks as black boxes, the L floorplan with the eight banks
from the bank's placed abstract, the power grid and placement. It decided where
the hub's registers stand.

Synthesis gave 10,308 cells and 1,553 um2 for the spine. In the first placement
the hub region held only the port buffers, the scoreboard, the crossbar and the
gather. The worst paths then ran from the gather into the 32-bit counters and
from ``trunk[7]`` into the deferred queues, because the trunk return registers
had been pulled towards their banks:

.. code-block:: text

   -282 ps  trunk[7].u_response_register -> u_gather.deferred_queue[1].u_queue
   -298 ps  port[0].u_buffer.read_q -> u_crossbar.launch_request[114]  (before repair)

The trunk return registers and the counters were moved into the hub region,
because the gather takes their outputs through deep logic while the wire from
each bank to its return register has a whole cycle. Setup repair after
placement then closed the scoreboard path.

=====================  ==========================
Figure                 Value
=====================  ==========================
Stage reached          placement
Cells (synthesis)      10,308 (spine)
Setup WNS / TNS (SS)   +32.9 ps / 0 ps
Hold WNS (SS, ideal)   +65.2 ps
Bounding box           246.67 x 200.88 um
Notch                  16.1% of the box
Static drop estimate   1.12% VDD, 1.58% VSS
=====================  ==========================

The input paths from ``rel*`` and ``acq*`` missed by 28 and 15 ps before
repair and met after it. Not checked: the clock tree, routing, hold at the fast
corner. The drop rests on a power estimate of 3 mW per SRAM and 3.5 W/mm2, not
on the workload. The top had no scan flops in this run.
