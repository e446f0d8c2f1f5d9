Release 1.1 counter clear as an ECO
===================================

Release 1.1 adds the counter clear of STATUS bit 3 to release 1.0's routed top
(specification, Release 1.1: counter clear). The change stage
(``flow/lke_top_eco/change.tcl``, ``make lke_top_eco``) starts from
``build/lke_top/eco.odb``, the top after its repair stage, and the final stage of
the top then writes the outputs to ``build/lke_top_eco/``. Each run below was
made on the release 1.0 build of this work tree, 8 threads.

Run 1, no counter found
-----------------------

The stage added the four registers and their input logic, 21 cells, but no
reset gate:

.. code-block:: text

   eco: core reset tree of 60 nets
   eco: 0 counter and peak registers, 0 reset nets reach them

The database keeps instance names with escaped brackets
(``u_core_registers.u_grant_counter.count\[5\]$_SDFF_PP0_``), and the query for
the counter registers did not allow the backslash. With the query mended, the
stage found the 262 registers, whose next states take the core reset at 275
pins from 32 nets of its tree, none of which reaches another register.

Run 2, a cell and a net of one name
-----------------------------------

The stage added 60 cells and routed 106 nets with no router violation, but
sign-off's equivalence and frozen checks could not read the netlist:

.. code-block:: text

   ERROR: Cannot add cell `\eco_counter_clear_pulse' because a signal with the same name was already created

The inverter that gives the true pulse and its output net had the same name.
Every net that the stage adds now starts with ``eco_net_``.

Run 3, frozen table
-------------------

``signoff run --only frozen,equiv,goals``: equivalence with the synthesized
patched RTL passed (6 of 6), and frozen failed on one item only:

.. code-block:: text

   fail listed: 1 frozen.except names that match no change: FILLER*

Sign-off does not count the fillers that the new cells replace, so the
exception names only the four new registers, which are new sinks of the clock
trees.

Run 4, whole sign-off
---------------------

Every layout, timing and logic check passed. The function checks could not
build the testbench of the patch as it then stood (a ``fork`` that the
simulator's split output lost), so bench, coverage, mutants, gatesim, power and
ir failed to run. The bench was rewritten without ``fork``.

Run 5, whole sign-off with the finished bench
---------------------------------------------

``signoff run signoff/lke_top_eco.toml --record``: SIGNOFF PASS, 30 passed. The
stage's own log:

.. code-block:: text

   eco: 262 counter and peak registers, 32 reset nets reach them
   eco: 32 reset gates
   eco: 54 cells added before repair
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 60 cells added, 0 moved, 0 resized, 0 removed besides 281516 fillers
   eco: 106 nets to route
   router violations: 0

The five hold buffers went on the input of ``counter_clear_pulse``, which the
stage builds by hand from ``counter_clear`` (``axi_clk``) and which started
16.6 ps short of hold at FF with the phase window. The copied input logic of
``counter_clear_seen`` kept the hold buffers of its model and needed none. The
slew buffer drives the pulse register's output to 21 AND2 gates and an
inverter. Sign-off counts 9 more nets rerouted than the stage routed, because
the router moved neighbours of the new wires.

==========================  ==============  ==============  =============
Figure                      Release 1.0     Release 1.1     Goal or limit
==========================  ==============  ==============  =============
setup, SS (sign-off)        +20.4 ps        +20.7 ps        >= 0
hold, FF (sign-off)         +14.5 ps        +14.5 ps        >= 0
static drop, VDD            1.75%           1.75%           <= 2.2%
cells added                 --              60              <= 70
cells moved, resized,       --              0, 0, 0         moved 0
removed
nets rerouted               --              115             <= 130
power, workload             --              315.4 mW        none
==========================  ==============  ==============  =============

The worst paths of the top stay those of release 1.0: setup on the release
ports' inputs and hold on scan connections. The new paths, timed by the stage
on its extracted wires, one corner per session:

===============================  ============  ===========  ======================================
Path                             Setup, SS     Hold, FF     Start of the worst path
===============================  ============  ===========  ======================================
into ``write_counter_clear_q``   +510.4 ps     +24.5 ps     ``s_axi_wvalid``, ``s_axi_wdata[3]``
into ``counter_clear``           +306.5 ps     +62.9 ps     core reset register;
                                                            ``write_counter_clear_q``
into ``counter_clear_seen``      +226.8 ps     +99.3 ps     ``counter_clear``
into ``counter_clear_pulse``     +328.7 ps     +55.8 ps     core reset register; ``counter_clear``
from ``counter_clear_pulse``     +305.7 ps     +57.0 ps     ``counter_clear_pulse``
through the reset gates          +191.9 ps     +119.6 ps    core reset register
release 1.0's ``status_clear``   +301.4 ps     +59.5 ps     core reset register; ``write_clear_q``
===============================  ============  ===========  ======================================

The own checks on the ECO's top (``make checks-eco``) all passed: flat timing
+14.6 ps setup at SS and +11.1 ps hold at FF, every partition budget share
within 0 to 300 ps in all eight copies, scan chains of 1,070 to 1,073 flops on
``clk`` and 81 on ``axi_clk``, 77,129 cells as placed.

Bench of release 1.1
--------------------

The bench run ``clear`` was written from the interface document, and its first
version failed on the RTL as patched:

.. code-block:: text

   ERROR cycle 513: clear as the last entry leaves SB_PEAK reads 1 (00000001), expected 0
   ERROR cycle 881: clear with entries leaving SB_PEAK reads 3 (00000003), expected 2

SB_PEAK takes the scoreboard's registered occupancy, one cycle behind, as in
release 1.0, so after a clear it also counts the cycle that begins at B+1. The
interface document was corrected to the RTL and the model follows it (design
review C5). On the patched copy the bench then passed all 12 runs in 4.3 s of
simulation (``clear`` 0.68 s), coverage was 100% of 640 lines and 244 branches,
and 28 of 30 mutants were caught (20 of 20 control), the two survivors being
release 1.0's. The draw held no mutant of the new logic, so copies of the
patched RTL, each with one fault, were run against the bench:

==========================================  ========  ==========================================
Fault                                       Result    First error
==========================================  ========  ==========================================
clear one cycle late                        fails     GRANT_COUNT returned 0, expected 1
clear one cycle early                       fails     ACCEPT_COUNT returned 1, expected 0
SB_PEAK not cleared                         fails     clear at rest SB_PEAK reads 1, expected 0
clear also clears the parity bit            fails     STATUS reads 1, expected 3
``counter_clear_seen`` stuck at 0           fails     as the late clear
pulse from the second cycle                 fails     as the late clear
no clear                                    fails     GRANT_COUNT reads 3, expected 0
ACCEPT_COUNT not cleared                    fails     ACCEPT_COUNT returned 4, expected 0
``wdata[3]`` ignored                        fails     GRANT_COUNT reads 107, expected 477
``wstrb[0]`` ignored                        fails     GRANT_COUNT reads 112, expected 604
address ignored                             fails     RECIRC_COUNT returned 0, expected 3
``counter_clear`` out of the AXI reset      fails     cut by an AXI reset, GRANT_COUNT reads 90
core-reset term of ``counter_clear``        survives  --
dropped
pulse registers without reset               survives  --
==========================================  ========  ==========================================

The two survivors act only while ``rst_n`` holds the counters at 0, and no
event can be counted until the readies rise 136 edges after ``rst_n`` rises, so
no port shows them. They stand as known weaknesses in Release history,
section Release 1.1.

Not run here: the release bars and the clean-checkout build, which the release
record of 1.1 gives.
