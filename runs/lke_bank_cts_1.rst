lke_bank, clock tree
====================

These runs built the bank's own clock tree from the placed database (5,419 cells, 1,768 registers,
36 clock gates and four SRAMs) and decided how the SRAMs and the clock gates join it. Latencies are
the registers' clock arrival midway between early and late, with estimated wires.

With the SRAM clock pins left on ``clk``, the tree builder gave the four SRAMs a short tree of their
own. At the slow corner the registers were clocked at 225 to 238 ps and the SRAMs at 107 ps, so every
read and write of an SRAM would have been timed against a clock about 120 ps early:

.. code-block:: text

   CTS-0901  Latency 225.3 - 237.7 ps, skew 12.4 ps, largest slew at a register 45.8 ps
    106.94         network latency gen_way[1].u_sram.u_macro/rclk
            249.58 network latency input_hash[1]$_DFF_P_/CLK

The clock stage now takes the SRAM clock pins (``rclk``, ``wclk``) off the net before the tree is
built. Afterwards each SRAM gets a buffer of its own, fed from the net of the ungated tree near its
pins that brings its clock closest to the registers' mean arrival. Eight nets and two buffer sizes are
tried for each SRAM. The first such run placed a single BUFx8 at the pins behind the nearest leaf
buffer, 34 to 76 um away, and clocked the SRAMs 70 ps late, which is why the choice is now timed.

The tree builder also sized the RVT clock gates up to SLVT (``ICGx4_ASAP7_75t_SL``). Gated branches
then shrank faster than the free ones from the slow to the fast corner, and at FF the registers lay
at least 28 ps apart behind a tree that was balanced at SS. The clock gates are now held to RVT, like
the tree's buffers.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
SRAM clock at SS                107 ps              267 to 270 ps
Register mean at SS             about 231 ps        265.5 to 267.9 ps
Registers at SS                 225 to 250 ps       251 to 262 ps
Registers at FF                 at least 28 ps      131 to 140 ps
                                apart
Clock buffers                   196                 306 and 4 for SRAMs
Setup WNS at SS after repair    +2.6 ps             +38.2 ps
Hold WNS at FF after repair     +8.4 ps             +8.3 ps
Hold buffers                    498                 460
==============================  ==================  ==================

A larger slew target (50 and 60 ps), a cluster size of 24 or 32 and a buffer distance of 40 um
were tried against the stock tree and gave the same or a longer insertion delay, so the stock
settings stay. The bound on skew (20 ps) and the tree without inverters are options of the layout
tool, set in ``tools/hooks/options.tcl``.

Not checked in these runs: routed timing, which the routing record covers.
