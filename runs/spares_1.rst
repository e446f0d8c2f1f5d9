Spare cells at both levels
==========================

Release 2.0 adds spare-cell clusters to both levels (specification, Spare
cells). The placement stage of each level runs ``flow/common/spares.tcl`` after
global placement and the scan stitch, and ``make check-spares`` holds the final
layouts to the plan. Each run below was made on this work tree's build, 8
threads, with the counter clear in the RTL.

Run 1, no JSON package
----------------------

The bank's placement stopped as the step opened the plan:

.. code-block:: text

   Error: place.tcl, 71 can't find package json

The layout tool's Tcl does not search the system's Tcl folders. The step adds
them to the package path when the package is missing, and CI installs tcllib
(tools notes).

Run 2, no free site
-------------------

.. code-block:: text

   spares: no free run of 5.994 um for cluster 0

The step kept every pin's shape plus the pin margin out of reach. The bank's
supply pins are its M5 straps, which run over the whole height every 2.976 um,
so nothing was left. Only signal pins are kept out now.

Run 3, unclocked spare flops
----------------------------

The bank's placement placed 10 clusters, then failed its own check of the
constraints:

.. code-block:: text

   Warning: There are 10 unclocked register/latch pins.
     spare_00_flop_0/CLK

The spare flops' clock pins are tied low by design. The flow's check now drops
spare flop clock pins from that warning and fails on any other. Sign-off's
early run on the placed bank passed ``constrained`` (19 of 19) with the spare
flops in place, so sign-off needs no entry for them.

Run 4, clusters in a channel
----------------------------

The top's first placement with 20 clusters put cluster 08 at (146.5, 40.5) um,
in the channel between ``u_bank5`` and the notch, and cluster 09 27 um from its
centre, which lay in the channel between ``u_bank4`` and ``u_bank6``. The step
knew channels between macros only, and it chose centres at register medians and
only then looked for a free site. The notch's routing obstruction now bounds a
channel as a macro does, and every centre is chosen among the free sites that
can hold a cluster (11,290 at the top), so no centre lands where no cluster can
stand.

Run 5, a longer buffer chain
----------------------------

The top's placement stopped with ``u_bank7/inject_parity is not driven by a
register``. The step that places the registers of each bank's reset and
injection pins at the pins follows at most four cells back from the pin, and
this placement had put four buffers in front of the register. The limit is now
eight cells.

Run 6, the plan after its review
--------------------------------

With 20 clusters of 13 spares at the top, ``make check-spares`` failed every
kind against the first bound of 25 um:

.. code-block:: text

   FAIL  flop: the farthest register, port[2].u_buffer.entry[1].data_q[28]$_DFF_P_, is 32.86 um from spare_09_flop_0 (bound 25 um)

117 registers of ``port[2].u_buffer`` stand east of ``u_bank5``, y 56 to 80 um,
in the channel next to the notch, where no spare may go. The review of the plan
(design review, P1 to P18) then changed the mix to 17 spares (a third inverter,
NAND3, NOR3 and TIEHI added), split the AXI4-Lite slave from the core registers,
and set 9 clusters in the bank and 18 at the top for about 2% of the cells. The
bound at the top was derived again from the channels and set to 40 um. The
crossbar then had no cluster of its own, because each cluster took the group of
most of its registers; a group without a cluster now takes the cluster that
holds most of its registers.

Runs 7 to 9, what the spares cost
---------------------------------

Sign-off's slack check on the routed levels, and a control run in a clone of
the same commit with only the line that sources the spare step commented out:

=======================  ============  ===========  ============  ===========
Run                      Bank setup    Bank hold    Top setup     Top hold
=======================  ============  ===========  ============  ===========
release 1.0              +51.8 ps      +10.8 ps     +20.4 ps      +14.5 ps
control, no spares       +51.8 ps      +10.8 ps     +28.0 ps      +11.4 ps
with spares              +43.8 ps      +13.2 ps     +18.4 ps      +11.5 ps
incremental placement    +38.9 ps      +9.8 ps      --            --
after the spares (bank)
=======================  ============  ===========  ============  ===========

The bank's control run equals release 1.0 to the tenth of a ps, so the flow is
unchanged but for the spares, and the spares cost the bank 8.0 ps of setup. At
the top they cost 9.6 ps against the control. The top's hold of +11.4 ps in the
control run is the base layout's with the counter clear in the RTL, not the
spares'. Release 1.1 kept +14.5 ps because its ECO left release 1.0's layout in
place.

The spares are fixed before legalization in the densest areas, by design, so
legalization moves cells around them and the timing-driven placement is
disturbed there. The bank's worst path is now the 20-bit expiry counter
(``period_count[1]`` to ``period_count[17]``, 15 cells of carry chain), and the
top's the acquire and release ports' input paths into the port buffers, the
top's worst in release 1.0 too. Spreading the cells again with an incremental
global placement after the spares cost more (fourth row) and was dropped. The
costs were accepted: every margin stays positive at sign-off with the
constraints' own uncertainties, and the spares' places are the plan's.

Not run here: the release bars and the clean-checkout build, which the record
of release 2.0 gives.
