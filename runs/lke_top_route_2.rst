Top closure with the designed pin order and the clock phase window
====================================================================

Three changes reached the top together: its pins moved from the pin placer's own
order to a designed order (Floorplan, Pins), the constraints gained a window of
±50 ps between the edges of ``clk`` and ``axi_clk`` at the pins (specification,
Clock phase window), and the layout was rebuilt from synthesis. The runs below
were made in scratch build folders, each from the flow as it then stood, and the
sign-off runs read timing only (``signoff run --only timing``).

Run 1, pins and window
----------------------

Before any repair the window took hold on the ``clk`` to ``axi_clk`` paths to
-39.6 ps at FF (``u_axi_slave.inject_acknowledge`` and the ``rdata_q`` registers),
and the flow's hold repair closed them. The flow read +22.0 ps of setup and
+3.7 ps of hold at the end, and sign-off failed hold by 0.3 ps:

.. code-block:: text

   fail hold/func/FF: -0.000287 ns (at least 0), scan_in[16] to u_axi_slave.write_address_q[9]$_DFFE_PP_/SI
   fail hold/shift/FF: -0.000287 ns (at least 0), scan_in[16] to u_axi_slave.write_address_q[9]$_DFFE_PP_/SI

The register's clock arrives 33 ps after the mean arrival of ``axi_clk`` from
which the port budget counts, so the path needs 51 ps of its own. The route
stage had repaired it to a margin of 10 ps on global-route wires, and detailed
routing took the rest.

Run 2, hold margin 20 ps at route
---------------------------------

A hold margin of 20 ps at the route stage gave hold +7.2 ps at sign-off, but
the slew check failed on the scan enable tree, where an INVx1 drove eight
inverters and a long wire:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst rebuffer4286/A 0.3564 ns (at most 0.32)

With a slew margin of 15% added to the route stage's repair as well (run 3),
the extra hold buffers on the input paths took setup to +0.2 ps in the flow
(``acq1_req_data[11]`` through two hold buffers to a port buffer register whose
clock arrives 60 ps before the mean).

Run 4, routed-layout repair
---------------------------

The hold margin went back to 10 ps at route, the slew and load margin of 15%
stayed, and a new eco stage repairs slew, load and hold once more on the route
stage's extracted wires and routes only the touched nets again (651 nets at the
top, 426 at the bank). Sign-off passed every timing and electrical check.

=============================  =========  =========  =========================
Run                            Setup      Hold       Sign-off, timing only
=============================  =========  =========  =========================
1, pins and window             +18.9 ps   -0.3 ps    hold fails at FF
2, hold margin 20 ps           +18.3 ps   +7.2 ps    slew fails on 9 pins
3, slew margin 15%             +0.2 ps    +4.4 ps    not run (flow's figures)
4, eco stage                   +19.6 ps   +11.4 ps   passes
=============================  =========  =========  =========================

Setup is at SS and hold at FF. The bank gained the same stage and read +34.9 ps
and +11.1 ps in the flow. Run 4 is the layout that the partition budget check
then judged (see the record on the partition budgets).
