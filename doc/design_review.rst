Design review
=============

The plan was reviewed against the requirements before design work began. Each
reviewer worked concrete cases through the plan and reported only faults that
a failing case showed. The table keeps each finding, the fix that went into the
specification, and the test or run that covers it. A second reading of the plan
later added cases S1 to S5, and the protocol models found M1 and M2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two operations on different locks of one set, one cycle apart, both see
       the last free way, and the second overwrites the first. Two back-to-back
       parks into a wait list holding 31 waiters both see room.
     - serious
     - The compare stage forwards registered writes of older operations, and
       the decide stage merges the registered result of the operation just
       ahead as a one-cycle loop.
     - Bench run ``r1``; bank pipeline model (the variant without the merge
       gives the counterexample).
   * - R2
     - Equal key hashes on two ports in one cycle stall each other forever.
     - serious
     - Only the oldest of several matching port heads issues; heads of the same
       cycle are ordered by port. The compared bits include ``h[2:0]``.
     - Bench run ``r2``; no-progress watchdog in every run; bank pipeline model.
   * - R3
     - A deferred-grant queue of eight entries throttles the acquire ports below
       2.8 operations per cycle, and a queued grant can wait without bound
       behind a port that issues every cycle.
     - serious
     - A 16-entry queue per acquire port, issue only while its free space covers
       the releases in flight, and an empty issue slot for each queued grant
       without a response slot.
     - Bench runs ``workload`` (FIGURE ops_per_cycle) and ``r3``; queue
       assertions in the RTL; bank pipeline model.
   * - R4
     - A port accepts a transfer at the edge where its reset takes effect.
     - serious
     - Each ready is its registered value ANDed with the reset register of every
       domain behind the port.
     - Bench run ``resets``.
   * - R5
     - A parity error or a core reset in mid-traffic makes packets retry
       forever.
     - serious
     - A release of a free or foreign lock gets GRANT. A failing way is rewritten
       as lost and recovered by its lock's release. Parity errors can be
       injected through PARITY_INJECT.
     - Bench runs ``parity`` and ``resets``.
   * - R6
     - The top's share of the static drop limit cannot be met with bumps 50 um
       apart and one feed point each.
     - serious
     - The limit is split 2.2% for the top and 0.8% for the bank. The bump map
       is set from an early drop analysis of the floorplanned top.
     - Early drop analysis of the top floorplan; the sign-off drop check at both
       levels.
   * - R7
     - A full-width key hash ahead of the port buffer misses the release input
       budget.
     - serious
     - The hash has three XOR2 levels, and the request pins face the channels
       next to c2 where repeaters can stand.
     - Placed timing of the top from ``acq*`` and ``rel*`` to the port buffers;
       the sign-off timing and port-budget checks.
   * - R8
     - The scoreboard hold time was counted as 9 cycles instead of 7.
     - minor
     - The specification states the 7-cycle hold, and the testbench measures
       throughput at the chosen size.
     - Bench run ``workload`` (FIGURE ops_per_cycle, SB_PEAK).
   * - S1
     - A RELEASE on ``rel0`` loses to newer ACQUIREs of the same key on ``acq0``
       forever, because a rotating priority returns to ``acq0`` every time the
       lock frees.
     - serious
     - An age order between port heads: only the oldest head with a matching
       hash may issue.
     - Bench run ``r2`` (starvation case); bank pipeline model.
   * - S2
     - After a parity error the failing way is freed while its owner is still
       inside the locked section, so a second packet is granted the same flow.
     - serious
     - The failing way is kept as lost, not free. Acquires that miss in that set
       get RECIRC until a release recovers the way.
     - Bench run ``parity``; lock protocol model.
   * - S3
     - The final RECIRCs sent to 32 waiters after a parity error overflow the
       deferred-grant queue.
     - serious
     - Waiters are no longer purged. They stay parked and get DEFERRED through
       the normal release path, which the queue's throttle already covers.
     - Bench run ``parity``; lock protocol model.
   * - S4
     - A core reset alone drops an AXI4-Lite ready between clock edges, so the
       master and the slave can disagree about a handshake.
     - serious
     - Readies are ANDed only with reset registers clocked by the port's own
       clock, and the AXI4-Lite readies depend on the AXI4-Lite reset alone.
     - Bench run ``resets``.
   * - S5
     - A malformed request is answered RECIRC every time, so its packet loops.
     - serious
     - A malformed request is counted and processed by its port.
     - Bench run ``parity`` (malformed requests) and ``axi`` (counter).
   * - M1
     - A parity upset in a free way leaves a lost way that no release recovers,
       so every new lock of that set gets RECIRC forever. Found by the lock
       protocol model after the fix of S2.
     - serious
     - A lost way expires once no packet can still hold its lock (16,384
       cycles), and a release that misses its lock hands it to its waiters.
     - Bench run ``parity`` (expiry cases); lock protocol model.
   * - M2
     - Two upsets in one set: the second lost way is recovered by another
       lock's release, the first expires, and a lock granted between the two
       errors is then held with no entry, so it can be granted twice. Found by
       the lock protocol model.
     - serious
     - Each parity error restarts the expiry time of every lost way of its set.
     - Lock protocol model (configuration with the restart); assertions in the
       bank.
