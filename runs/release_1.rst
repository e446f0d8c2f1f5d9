Release 1.0 from a clean checkout
=================================

Commit 5806074 was cloned into an empty folder with an empty build folder, and
these ran one after another on 8 threads: ``make signoff``, ``make handoff``,
``make lke_top-ir-margin`` and ``signoff run --release`` at each level. The same
sequence had run on commit e6da07f, whose layout scripts differ from 5806074
only in three comments, and every figure below came out the same in both runs.

Sign-off
--------

``make signoff`` built both levels from the RTL to GDS (30 s for the bank and
47 s for the top), ran the whole sign-off of the bank and then of the top, and
then the own checks, in 11 minutes:

.. code-block:: text

   SIGNOFF PASS lke_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   -- bank sign-off passed in 206 s
   SIGNOFF PASS lke_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   -- top sign-off passed in 354 s
   -- own checks passed in 20 s
   5 passed, 0 failed

``runs/signoff.csv`` was written by whole sign-off runs with ``--record`` on a
scratch build of the same design files. Each of its 37 values equals this run's
figure to the digits recorded, so the file holds this run's figures, and the
record check passed at both levels.

Worst paths of the bank
~~~~~~~~~~~~~~~~~~~~~~~

From the bank's sign-off report, mode func (``timing/func/SS`` and
``timing/func/FF`` of ``build/signoff/lke_bank``):

=====  ========  =====================================  ========================================
Check  Slack     Startpoint                             Endpoint
=====  ========  =====================================  ========================================
setup  +51.8 ps  ``write_way_enable[1]``                ``u_wait_list.gen_slot[5].rank[1]``
setup  +51.9 ps  ``write_way_enable[1]``                ``u_wait_list.gen_slot[30].rank[1]``
setup  +52.8 ps  ``write_way_enable[1]``                ``u_wait_list.gen_slot[27].rank[1]``
setup  +53.5 ps  ``write_way_enable[1]``                ``u_wait_list.gen_slot[14].rank[2]``
setup  +53.6 ps  ``write_data[1]``                      ``u_write_gate.u_cell/ENA``
hold   +10.8 ps  ``write_data[31]``                     ``write_data[1]/SI``
hold   +11.9 ps  ``compare_ahead_same_set``             ``compare_way_owner[3]/SI``
hold   +13.9 ps  ``u_wait_list.gen_slot[4].lock[8]``    ``u_wait_list.gen_slot[8].lock[8]/SI``
hold   +14.1 ps  ``u_wait_list.gen_slot[6].lock[19]``   ``u_wait_list.gen_slot[8].lock[19]/SI``
hold   +14.1 ps  ``u_wait_list.gen_slot[10].lock[19]``  ``u_wait_list.gen_slot[18].lock[20]/SI``
=====  ========  =====================================  ========================================

The setup paths run from the write in flight, through the forwarding that
merges it into the entries being compared, to the wait list's rank update: 16
levels of logic, one of them a buffer driving 35 loads. The write data's clock
gate enable follows. Every hold path is a scan connection from one flop's QN to
the next flop's SI, with no logic between, which the eco stage repaired to its
margin of 10 ps. Next for margin: split the fanout of the forwarding select, or
give the rank update the cycle after the compare; for hold, a larger margin on
the scan connections alone, which have a whole cycle of setup to spare.

Worst paths of the top
~~~~~~~~~~~~~~~~~~~~~~

=====  ========  =================================  ========================================
Check  Slack     Startpoint                         Endpoint
=====  ========  =================================  ========================================
setup  +20.4 ps  ``rel0_req_data[17]``              ``port[2].u_buffer.entry[0].data_q[17]``
setup  +20.4 ps  ``rel1_req_data[8]``               ``port[3].u_buffer.entry[0].data_q[22]``
setup  +20.8 ps  ``rel1_req_data[8]``               ``port[3].u_buffer.entry[1].data_q[22]``
setup  +20.9 ps  ``rel0_req_data[17]``              ``port[2].u_buffer.entry[1].data_q[17]``
setup  +21.1 ps  ``rel0_req_data[8]``               ``port[2].u_buffer.entry[0].data_q[22]``
hold   +14.5 ps  ``port[1]...entry[1].data_q[6]``   ``port[1]...entry[1].data_q[15]/SI``
hold   +15.2 ps  ``port[0]...entry[1].data_q[10]``  ``port[0]...entry[1].data_q[6]/SI``
hold   +15.2 ps  ``port[0]...entry[0].data_q[10]``  ``port[0]...entry[0].data_q[6]/SI``
hold   +15.2 ps  ``port[3]...entry[0].data_q[14]``  ``port[3]...entry[0].data_q[11]/SI``
hold   +15.3 ps  ``port[2]...entry[1].data_q[2]``   ``port[2]...entry[1].data_q[15]/SI``
=====  ========  =================================  ========================================

The setup paths are the release ports' inputs: 500 ps of input delay, the
three XOR2 levels of the key hash and the port buffer's register. The input
delay counts from the late clock arrival of the register nearest the mean
(533 ps at SS), and the port buffer's register is clocked at 464 ps, 36 ps
before the spine's mean of 500 ps (``build/checks/clock-tree``), so the path
loses 69 ps to the tree. The hold
paths are again scan connections between neighbouring flops. Next for margin:
delay the port buffers' clock branch by some 20 ps toward the mean, which the
ports' hold (a minimum input delay of 0) can pay for, and give the scan
connections a larger hold margin.

Flat timing
~~~~~~~~~~~

``make flat-timing`` on the flat netlist, one session per mode and corner:

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  sign-off setup  sign-off hold  (ps)
   func   SS           14.5        0.0       29.3        0.0 20.355999999999998 37.144000000000005
   func   FF          173.4        0.0       11.1        0.0         176.466         14.504
   shift  SS         7626.7        0.0       29.3        0.0        7665.851 37.144000000000005
   shift  FF         7806.3        0.0       11.1        0.0        7825.387         14.504

The worst setup path is the top's, ``rel0_req_data[17]`` into
``port[2].u_buffer.entry[0].data_q[17]``, 5.9 ps worse than in the top's own
sign-off, because flat timing picks the reference register of the input
delays over the banks' registers too, whose late arrival is 538 ps against
533 ps. The worst hold path lies inside every bank,
``write_data[31]`` to ``write_data[1]/SI`` at +11.1 ps at FF, within 0.3 ps of
the bank's own sign-off. The own check prints the sign-off figures unrounded.

After this run, flat timing, the budget check and the clock check were changed
to give the SRAMs inside the banks the derate of the bank's constraints (0.90
and 1.10), where they had taken the cells' 0.95 and 1.05. Run again on this
run's build, all three passed with the figures given here.

Partition budgets
~~~~~~~~~~~~~~~~~

``make check-budgets`` passed: every share of the top lies within 0 to 300 ps
in all eight copies, at SS and FF in both modes. The widest input share is
270.0 ps (``scan_in[3]`` of ``u_bank3``, SS), the narrowest 34.9 ps
(``scan_in[2]`` of ``u_bank6``, FF), the widest output share 144.6 ps
(``rsp_valid`` of ``u_bank7``, SS) and the narrowest 2.0 ps (``scan_out[3]`` of
``u_bank2``, FF). The last is the hold side of the spine flop that follows the
bank's chain, a scan connection, and it is thin.

Hand-off and drop margin
------------------------

``make handoff`` wrote every file with its manifest in 27 s. Its checks passed:
the top's views agree with flat timing within 2.5 ps on every sampled port arc
at SS, TT and FF, and the top's GDS holds the eight banks at the places and
orientations of its DEF.

``make lke_top-ir-margin`` ran sign-off's drop check with the bumps at 40 and
50 um:

.. code-block:: text

   40 um: drop/VDD 2.1801 % (at most 2.2), drop/VSS 2.1037 % (at most 2.2)
   50 um: drop/VDD 2.8403 % (at most 2.2), drop/VSS 4.3857 % (at most 2.2)

Release bars
------------

``signoff run --release`` passed at both levels, with no list of open items in
the repository:

.. code-block:: text

   SIGNOFF PASS lke_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lke_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run took 192 s and the top's 359 s. Every figure of both runs lay
within the record check's 2% of ``runs/signoff.csv``.

CI (``.ci/run`` with an empty HOME) ran separately in a fresh clone of commit
cfc19f9, whose design files are those of 5806074, and passed in 243 s:

.. code-block:: text

   9 passed, 0 failed

Not run for this record: the protocol models (``make model``), which are outside
CI and did not change.
