lke_top, clock tree
===================

These runs built the top's trees for ``clk`` and ``axi_clk`` and decided how the banks and the
AXI4-Lite registers are balanced against the spine. The bank's views give its clock tree path from
its ``clk`` pin to its registers as 233 to 278 ps at SS and 120 to 144 ps at FF, so its registers
see about 256 ps at SS and 132 ps at FF after the pin.

The tree builder takes that insertion delay from the views. It hung the bank pins four buffers deep
and padded the spine's registers up to them, so the spine's clock came to 560 ps at SS. The banks'
registers still arrived 36 to 53 ps ahead of the spine's mean, and the small ``axi_clk`` tree at the
west end arrived at 144 ps, 416 ps ahead of ``clk``:

.. code-block:: text

   clock at SS: spine clk mean 560.4 ps, axi_clk mean 144.1 ps, bank registers 507.5 to 524.5 ps, skew to the spine -52.9 to -35.9 ps
   clock at FF: spine clk mean 298.9 ps, axi_clk mean 73.1 ps, bank registers 264.7 to 274.0 ps, skew to the spine -34.2 to -24.9 ps
   timing: setup at SS worst slack -50.3 ps TNS -143.1 ps, hold at FF worst slack -180.6 ps TNS -4073.5 ps

The clock tree stage now delays each bank's pin with buffers in front of it, one at a time while
that brings the bank's registers closer to the spine's mean at SS, and delays the root of the
``axi_clk`` tree the same way. With one or two buffers a bank and 18 at the AXI4-Lite root, hold
before repair went from -180.6 to -21.9 ps.

A second variant took the bank pins off the tree before it was built and fed them from a trunk of
repeaters down the spine, so that the spine's own tree (375 ps) would set the latency. The trunk
reached the far banks only at 297 and 333 ps, so the spine had to be padded to 584 ps, and setup
after repair came out at -19.0 ps against +2.0 ps. It was dropped.

===============================  ==================  ==================  ==================
Figure                           Builder alone       Padded (kept)       Trunk variant
===============================  ==================  ==================  ==================
Spine clk mean, SS / FF          560.4 / 298.9 ps    559.9 / 298.7 ps    596.0 / 308.2 ps
Banks to spine, SS               -52.9 to -35.9 ps   -4.9 to +9.8 ps     -0.9 to +39.7 ps
Banks to spine, FF               -34.2 to -24.9 ps   -12.8 to -5.3 ps    -3.6 to +24.3 ps
axi_clk mean, SS / FF            144.1 / 73.1 ps     553.8 / 278.4 ps    577.6 / 290.1 ps
Setup WNS at SS after repair     +6.2 ps (est.)      +2.3 ps (est.)      -19.0 ps (est.)
Hold WNS at FF after repair      +10.1 ps (est.)     +8.6 ps (est.)      +3.2 ps (est.)
===============================  ==================  ==================  ==================

The padding is judged on estimated wires. On the routed and extracted layout the spine's tree came
out 45 ps faster than estimated while the padded branches did not, so the banks' registers ended
+0.7 to +23.5 ps after the spine's mean at SS (-3.4 to +8.0 ps at FF), and the AXI4-Lite registers
54 ps after it at SS (15 ps at FF). Timing met with that skew. The spread of the spine's own
registers was 23.0 ps at SS and 13.6 ps at FF.

``scan_en`` reaches its 2,660 loads through a buffer tree of 284 buffers that the repair at
placement builds, with at most 28 loads a net. The stage does not yet balance again after routing.
