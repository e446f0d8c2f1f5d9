Partition budgets in every placed context
=========================================

The bank closes its own ports against budgets of 300 ps on either side of its
pins, counted from the mean clock arrival at its registers. The budget check
(``make check-budgets``) times the routed top flat and measures the top's share
of every path through every pin of the eight copies at SS and FF in both modes.
Its first run, on the layout of run 4 in the record of the top's closure with
the designed pin order, failed on 16 pins and sides:

.. code-block:: text

   FAIL  func SS input rst_n: max share 502.7 ps in u_bank3 beyond 300 ps (u_bank0 u_bank1 u_bank2 u_bank3 u_bank5 u_bank6 u_bank7; far end rebuffer2943/Y)
   FAIL  func SS input inject_parity: max share 414.6 ps in u_bank7 beyond 300 ps (u_bank7; far end rebuffer3791/Y)
   FAIL  func SS output inject_taken: max share 619.3 ps in u_bank0 beyond 300 ps (every copy; far end _14090_/C)
   FAIL  func SS output init_done: max share 527.0 ps in u_bank1 beyond 300 ps (every copy; far end _18175_/C)
   FAIL  func SS output scan_out[1]: max share 534.2 ps in u_bank3 beyond 300 ps (every copy; far end output4152/A)
   FAIL  func SS output scan_out[3]: max share 524.3 ps in u_bank1 beyond 300 ps (every copy; far end output4149/A)

Flat timing passed on all of them, because the bank's own paths behind these
pins are short. The top was spending the rest of the cycle, so the budgets
that the bank was signed off against did not hold where it stands.

Cause and fix
-------------

``rst_n`` and ``inject_parity`` came from one register each at the centre of
the spine, and ``inject_taken`` and ``init_done`` were gathered there, so each
crossed up to 150 um of spine in the same cycle. The requests and responses
already pass trunk registers beside each bank. The RTL now gives each bank a
register stage for these four signals as well (``trunk_reset_n``,
``trunk_inject_parity``, ``trunk_inject_taken`` and ``trunk_init_done`` in
``lke_top``). The readies then rise at the 136th edge of ``clk`` after a core
reset instead of the 134th, and every bench run passes.

The two bank chains of each scan chain ended on the top's ``scan_out`` port or
on the next bank. The scan stitch now follows each bank chain with a spine flop.

With these changes only ``inject_parity`` of ``u_bank7`` stayed over, at
369.6 ps: timing-driven placement had left its new register near the spine's
centre, since the register's input has a whole cycle and the bank is seen only
through its timing view. The placement now puts the registers of each bank's
``rst_n`` and ``inject_parity`` (with the inverter behind the flop's QN) at
their pins before legalization.

==================  ========================  ==========================================
Pins and sides      First run                 After the fix
==================  ========================  ==========================================
outside 0..300 ps   16                        0
worst input share   502.7 ps (rst_n)          270.0 ps (scan_in[3]), release run
worst output share  619.3 ps (inject_taken)   144.6 ps, release run
==================  ========================  ==========================================

The top's flow figures after the fix are +29.0 ps of setup and +14.5 ps of hold.
