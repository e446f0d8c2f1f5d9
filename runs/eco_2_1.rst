Release 2.1 change stages
=========================

Release 2.1 makes its two changes on release 2.0's routed bank and top with
spare cells (specification, Release 2.1). The change stage of each level,
``flow/lke_bank_eco/change.tcl`` and ``flow/lke_top_eco/change.tcl``, starts
from that level's final database of release 2.0. Every run below was made on
this work tree's build with 8 threads, before the release's clean run.

Bank run 1, every load of the hold moved
----------------------------------------

The stage found the period enable ``_04418_`` with its 20 pins and moved all of
its 19 loads to the new hold. Routing, timing (setup +37.4 ps) and the frozen
check passed, but equivalence failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 1823 registers' next states differ from the synthesised netlist: period_prescale[9]

Synthesis had also used the hold, through one of its inverters, in the next
state of the prescaler's top bit. The stage now follows each load to the
registers that it reaches: a load that reaches only period registers moves, one
that reaches the prescaler stays, and an inverter that reaches both stays with
its own loads sorted the same way. A gate that reaches both stops the stage.

Bank run 2, the complement on the AOI21
---------------------------------------

The loads behind the shared inverter took the hold's complement straight from
the AOI21, which then drove 7 pins with a slew of 128 ps:

.. code-block:: text

   spare_08_aoi21_0/Y (AOI21x1_ASAP7_75t_R)   74.4 ps
   spare_08_inv2_0/Y (INVx2_ASAP7_75t_R)      79.1 ps
   ...
   timing: setup at SS worst slack -16.3 ps TNS -49.7 ps

A spare INVx1 on the INVx2 now gives the complement, so the AOI21 drives the
INVx2 alone. Setup came back to +37.3 ps and hold to +14.2 ps.

Bank run 3, the router moved other wires
----------------------------------------

The stage routed its 14 nets on the whole database, as release 1.1's change
did. Sign-off's goal failed:

.. code-block:: text

   FAIL  goals        5 of 6 items passed
           fail nets_rerouted: 30 (at most 12)

A comparison of the two DEF files found 18 and 27 other nets with new wires in
the runs of this kind, none with a new pin: the router had moved neighbours to
clear its own violations. The stage now leaves the changed nets unrouted in a
DEF, and a router session works on a copy in which every other net is special
wiring with its layer's width and the regular wires' half-width extension, so
it cannot move them. The new routes are spliced back into the DEF, and a last
session reads it as the change's database.

Bank run 4, a violation against a held wire
-------------------------------------------

With every other net held, the router ended with 3 end-of-line violations on
M3 between ``_03036_`` and the new bit's input net, which it could not clear.
The held nets that a violation names are now freed and routed again, up to five
rounds. The second round freed ``_03036_`` and routed clean:

.. code-block:: text

   held-wires: 8316 nets held as special wiring, 14 left to route (0 of them freed)
   held-wires: freed _03036_
   held-wires: routes of 15 nets spliced, 1 of them freed
   timing: setup at SS worst slack 33.8 ps TNS 0.0 ps, hold at FF worst slack 13.7 ps TNS 0.0 ps

The DEF comparison then found 14 nets with new pins and one rerouted, and
sign-off's equivalence, frozen, routing and DRC checks passed. The worst path
is now the prescaler to the period registers through the new hold, +33.8 ps,
where release 2.0 had +117.6 ps: the change added 84 ps there, against the
reach estimate's 143 ps for an AOI21 and an INVx2.

Top run 1
---------

The top's stage took 9 spares from clusters 00, 01, 12 and 13 and routed its 31
nets with every other net held, with no net freed and no violation. Setup and
hold of the top stayed at +16.2 and +10.0 ps in the stage's own timing, as at
its start. Sign-off's equivalence, rtl, frozen, routing, LVS and timing checks
passed on the first full build.

Before and after
----------------

===========================  ==============  ==============  =============  ========
Run                          Setup (stage)   Hold (stage)    Nets routed    Freed
===========================  ==============  ==============  =============  ========
bank start (release 2.0)     +37.7 ps        +14.7 ps        --             --
bank run 1                   +37.4 ps        +14.7 ps        12, 18 moved   --
bank run 2                   -16.3 ps        +14.7 ps        14             --
bank run 3                   +37.3 ps        +14.2 ps        14, 27 moved   --
bank run 4                   +33.8 ps        +13.7 ps        14             1
top start (release 2.0)      +16.4 ps        +10.0 ps        --             --
top run 1                    +16.2 ps        +10.0 ps        31             0
===========================  ==============  ==============  =============  ========

The stage's own timing reads the extracted wires of its layout; sign-off's
figures are in the release's run record. What was not tried: grouping the
address bits by the registers' places rather than by index, and a stronger
spare on the hold (the INVx2 drives 18 loads).
