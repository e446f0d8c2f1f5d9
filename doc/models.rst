Protocol models
===============

The lock protocol and the bank pipeline are checked with two Murphi models
before the bank RTL is relied upon. The lock protocol model sends the messages
between a few packets and the lock table of one bank set. The bank pipeline
model runs the bank's read-compare-write pipeline and the hub's issue logic
cycle by cycle, and compares every decision with an atomic reference table.
Both are written at the smallest size at which requests collide, and both are
checked by Rumur, an explicit-state checker that translates the model into a
C program.

Running the models
------------------

You need the ``rumur`` package from Debian and a C compiler. Run them with::

    make model

This calls ``scripts/run-models``, which translates each configuration,
compiles the checker with ``cc -O2 -mcx16``, runs it on 4 threads with a limit
of 300 s and prints one PASS or FAIL line per configuration. It exits non-zero
on any error, time-out or missing tool. The checker's full output, including
any error trace, is in ``build/model/NAME/checker.log``.

A configuration is a model with some of its constants overridden. The normal
run checks the six passing configurations. ``scripts/run-models
--counterexamples`` runs the earlier versions of the plan and the cases that
the rules do not protect, each of which must fail with its counterexample, and ``--all`` runs both sets. You can also name
configurations on the command line (for example ``scripts/run-models
bank_no_merge``). The models run outside CI.

Lock protocol model
-------------------

``model/lock_protocol.m`` has three packets, three locks that map to one set
of two ways, and a wait list of two slots. A packet acquires a lock with
ACQUIRE or TRY_ACQUIRE, waits for its answer, holds the lock and releases it,
then starts again with any lock. RECIRC makes it send the same request again.
The bank takes one pending request at a time and applies the lock-state table
of the interface atomically. Responses reach each packet in order, because
the scoreboard keeps a release of a lock from issuing until the STALL of every
earlier acquire of that lock has reached the hub. One parity upset may hit any
entry at any time, free or valid.

A lost way expires in one step that the model may take at any time, but only
once the lock that the way held, if it held one, has no owner left in its
locked section. This is what the time limits of the interface give: a lost
way expires 16,384 cycles after its parity error, and its owner was granted
before the upset and releases within 15,000 cycles of its grant. A way that
was free when it was hit can expire at once. The model also applies the
release rule for a lock that is not found (the oldest waiter takes the lowest
lost way, else the lowest free way, else the release gets RECIRC) and sets
the waiter bit when an acquire allocates a lock that has waiters.

Every packet state lists the responses it expects, and any other response is
an error (for example a DEFERRED before its STALL, or a STALL to a
TRY_ACQUIRE). The model checks:

* never two packets holding or being granted one lock, including after a
  parity error;
* every granted lock is in the table or behind a lost way, and every valid
  entry's owner holds its lock;
* every stalled packet is parked in the wait list, every parked packet is
  stalled, and the lock it waits for has an owner;
* ranks follow the parking order, and a release always hands the lock to the
  oldest waiter;
* no state without a move (Rumur's stuck-state check);
* from every state each stalled packet can reach its DEFERRED, and each
  packet can reach the lock (liveness, so no packet can be forced to retry
  forever once owners release);
* with one upset, a release always finds its lock or a lost way, and an
  acquire never allocates a lock that has waiters.

The last check shows that the new rules for a release that finds neither its
lock nor a lost way, and for an allocation behind parked waiters, come into
play only after a second fault. The ``lock_set_timer`` configuration allows
two upsets and lets a lost way expire only once every packet that held a
lock when the way was lost has released, which is exactly what the time
limits give. It checks the rule proposed in the decisions below, under which
every parity error restarts the expiry time of all lost ways of its set.

It leaves out the pipeline timing, the second lock point, packets that hold
two locks at once and release errors (a packet that releases a lock it does
not hold is an assertion failure in this model).

Bank pipeline model
-------------------

``model/bank_pipeline.m`` is clocked. One rule is one edge of ``clk``, and
every register takes its next value from the values before the edge. It holds
two ports (acq0 and rel0, lock point 0) with a head register each, the
scoreboard (the ops between the launch register and the trunk return
register), the age order of the two heads, the round-robin pointer of the
bank, the trunk registers, the bank stages (input register, SRAM read,
compare, decide) and the deferred-grant queue of acq0 with its throttle.

The SRAM returns old data when it reads an address on the edge that writes
it. The compare stage forwards the registered write of the decide stage and
the write that the SRAM took on the read edge. The decide stage merges the
registered result of the op just ahead (the way states of the set and the
wait-list occupancy). No other bypass or stall is modelled. The decide stage
applies the new rules for a release that does not find its lock and sets the
waiter bit when it allocates a lock that has waiters.

A lost way expires at any edge after the decide stage has written it. Expiry
is not a write. The lost entry keeps the time of its parity error, and the
decide stage, of the pipeline and of the reference alike, reads an expired
lost way as free, including a lost way that reaches it through the merge or
through forwarding. The bank model does not apply the lifetime guarantee,
because it has no packets. Letting the way expire at any edge covers every
time that the guarantee allows. Every decision is
also applied to a reference table in decide order, and the response code, the
deferred grant and its context, the release and parity error flags and the
injection must be equal.

The model checks:

* the SRAM, with the write registered for the next edge applied, equals the
  reference table after every op, and the wait list equals the reference wait
  list;
* every lock has at most one entry, and each rank is held by one waiter of a
  lock;
* the deferred queue never overflows;
* the queue head is never held longer than ``DRAIN_WAIT_LIMIT`` cycles, and
  the release head never waits longer than ``HEAD_WAIT_LIMIT`` cycles;
* from every state the hub and the bank can drain to idle (liveness).

Ops arrive at the heads with any context and key, so the model also covers
releases of free and foreign locks, and a release of a lock that is not
found reaches the new rules without expiry too. Four configurations of it are
checked, because the full set of checks at one size would run past five
minutes.

=============================  =================================================
Configuration                  Sizes and checks
=============================  =================================================
``bank_pipeline``              2 keys (1-bit hash) in one set of 2 ways,
                               2 contexts, 1 wait-list slot, 2 scoreboard
                               entries per port, one parity injection, no
                               expiry. Data, ownership and order.
``bank_pipeline_expiry``       As ``bank_pipeline`` with expiry and 1
                               scoreboard entry per port.
``bank_pipeline_hub``          1 key, 8 scoreboard entries per port, acquires
                               to a second bank, deferred queue of 3, no
                               injection. Queue overflow, queue wait and
                               release head wait.
``bank_pipeline_hub_drain``    As ``bank_pipeline_hub`` with 4 entries per
                               port. Drain liveness.
=============================  =================================================

Acquires to the second bank only take a response slot of acq0 seven cycles
after they issue, which is what lets a deferred grant meet an immediate
response. The bank never stalls, so the drain check is run on the hub
configuration, where every head collides.

With expiry and 2 scoreboard entries per port the model ran past 300 s, so
expiry is checked with one op per port in flight. Ops of the two ports still
reach the bank back to back and three cycles apart, so the merge and both
forwarding sources meet an expired way. Two ops of one port in the bank at
once are checked without expiry only. A release that finds neither its lock
nor a lost way nor a free way, but has waiters, needs a full set without
that lock, which 2 keys in 2 ways can't give, so its RECIRC is checked in
the lock protocol model only.

The bank pipeline model leaves out lock point 1 and its ports, the second
entry of the port buffers, TRY_ACQUIRE (set ``TRY_OPS`` to add it), more than
one set, the init sweep, resets, the AXI4-Lite registers, the length of the
expiry time and the wrap of the counter that measures it. It scales the
wait list from 32 slots to 1, so the order of several waiters of one lock is
checked in the lock protocol model only. That is enough here because ranks
need no merge (see the decisions below). The deferred queue holds a count, not
contexts.

Results
-------

These figures are from one ``scripts/run-models --all`` on a 15-core machine
under a load of 12 to 15. The ``bank_pipeline`` run is the closest to the limit
of 300 s, so rerun it on a quieter machine before you read a time-out as a
failure.

=============================  ==========  =======  =======================================
Configuration                  States      Time     Result
=============================  ==========  =======  =======================================
``lock_protocol``              31,224      1 s      pass
``lock_set_timer``             110,614     4 s      pass
``bank_pipeline``              6,806,361   262 s    pass
``bank_pipeline_expiry``       5,573,540   145 s    pass
``bank_pipeline_hub``          1,287,256   42 s     pass
``bank_pipeline_hub_drain``    171,784     68 s     pass
``lock_plan_invalidate``       933         0 s      fails: one owner per lock
``lock_upset_free_way``        30,652      2 s      fails: packet gets the lock (liveness)
``lock_two_upsets``            83,933      2 s      fails: every owner is in the table or
                                                    behind a lost way
``bank_no_merge``              15,076      0 s      fails: SRAM holds the reference table
``bank_no_read_edge_forward``  25,796      0 s      fails: SRAM holds the reference table
``hub_no_empty_slot``          281,862     8 s      fails: queued grant waits too long
=============================  ==========  =======  =======================================

For a failing configuration the state count is the number explored when the
error was found.

The limits in the hub configuration are the tightest that pass. A head limit
of 14 and a queue limit of 7 both fail.

Decisions
---------

Writing the models required these rules. Each is needed for the checks to pass,
or fixes an outcome that the testbench's reference model must follow. The
Izumora-LKE interface and specification state them.

#. A way that fails parity is rewritten as lost (valid 0, waiter 1), never as
   free. An acquire of a lock that is not found in a set with a lost way gets
   RECIRC. The first release that misses in that set claims the lowest lost
   way and hands it to the oldest waiter of the released lock, or frees it.
   Freeing the failing way instead lets two packets own one lock.
#. A lost way that no lock owned is never claimed by a release, so it must
   expire. Without expiry an SRAM upset in a free entry leaves the set
   refusing new locks until a release of a lock not in the set arrives or the
   core is reset. The injection register can't cause this, because it only
   corrupts a write that leaves a valid entry.
#. Expiry must keep to the lifetime guarantee: a lost way may expire only
   after every packet that held a lock when the way was lost has released.
   The limits of the interface (lost for less than 15,000 cycles, free after
   16,384, every lock released within 15,000 cycles of its grant) give this
   for one upset in a set.
#. With one upset in a set, a release always finds its lock or a lost way,
   and an acquire never allocates a lock that has waiters. The rules for a
   release with waiters that finds no lost way (lowest free way, else RECIRC)
   and the waiter bit on allocation apply only after a second fault, or a
   lock held past the limit, as the interface states (section Lock states).
   The models leave core resets out, and with them the release of a lock held
   before a reset, which finds neither its lock nor a lost way of its own. Such
   a release must take no lost way, or one parity error gives a lock two
   owners. The hold-off after a core reset and the owner that each waiter
   waits behind keep it from taking one (interface, sections Lock states and
   Resets).
#. Two upsets in one set can give two owners of one lock when each lost way
   keeps its own expiry time (see ``lock_two_upsets``). Every parity error
   must therefore restart the expiry time of all lost ways of its set, for
   example by rewriting them with the new time in the same decide cycle.
   The ``lock_set_timer`` configuration passes with this rule, and the new
   release and allocation rules are then never used. The interface states the
   restart (section Lock states).
#. Expiry must be applied in the decide stage, to the merged and forwarded
   view of the set. If it were applied to the SRAM data in the compare stage,
   the merge would carry the lost way from op to op, and a set that gets an
   op in every cycle would keep its lost way past the limit. Once a lost way
   has expired it must stay free, so a time stamp kept in the entry needs a
   counter that can't wrap back into the limit before the way is rewritten.
#. The merge in the decide stage carries the whole set as the op just ahead
   left it, with the parity state of every way it wrote. An op therefore sees
   an injected parity error in the op just ahead's write, and the op right
   after a corrupted write gets RECIRC with the error counted, whatever the
   gap. Forwarded writes carry their parity state too.
#. The wait-list merge needs only the occupancy (the free slot and the count).
   Ranks need no merge, because the scoreboard keeps two ops of one lock at
   least seven cycles apart at the bank, so no op ahead can change the
   waiters of the lock that the current op decides on.
#. The compare stage must forward two writes: the registered write of the
   decide stage and the write that the SRAM takes on the edge of the op's own
   read. Without the second, an op three cycles behind a write misses it.
#. A packet sees STALL before its DEFERRED. This holds because the
   scoreboard entry of the acquire is freed when its STALL enters the hub
   response register, so the release that grants it issues after that.
#. A new wait-list entry takes the lowest free slot, and its rank is the
   number of waiters of the same lock already parked. Parked waiters are never
   dropped, so a waiter depends on its lock's owner releasing.
#. A deferred grant that arrives while the queue is empty and the acquire
   port has no immediate response leaves in the same cycle. The queue
   overflows only when its count after the edge would exceed its depth.
#. The throttle counts acquires to every bank. Its empty issue slots are the
   stages from the launch register to the trunk return register that hold no
   op of that acquire port. With this rule the queue head waited at most 8
   cycles in the model, so a deferred grant is sampled by the pipeline at most
   8 cycles after the release's GRANT when it is first in the queue. At full
   size the queue never holds more than 8 grants, and every DEFERRED leaves
   within 8 cycles (interface, section Timing at the ports; specification,
   section Deferred-grant queue).
#. Heads that arrive in the same cycle are ordered by port index. A release
   head then waits at most 16 cycles at the head of its buffer (one op of its
   key in flight, then one older acquire head), 15 cycles of stall in the
   model. The full-size bounds add the losses to the round robin of a bank
   with four ports. The interface gives them (section Timing at the ports):
   11 cycles for the oldest head of a lock on a release port, and 11 more for
   each younger head of the same lock.

Counterexamples
---------------

Each counterexample has a directed test in ``tests/cases``.

Two owners after a parity error (``lock_plan_invalidate``)
   P holds lock X in way 0 and way 0 takes an upset. Q's acquire finds the
   parity error, the plan's rule frees way 0 and Q gets RECIRC. R then
   acquires X, finds the set free and gets GRANT while P still holds X. The
   lost-way rule fixes this. The test ``parity_lost_way_owner.txt`` drives the
   same case through the ports with a waiter parked behind the owner.

Set blocked by an upset in a free way (``lock_upset_free_way``)
   This is the rule before expiry. P holds X in way 0 and free way 1 takes an
   upset. Q's acquire of Y turns way 1 into a lost way and gets RECIRC. P
   releases X, which is found, so no release ever claims way 1, and every
   later acquire of a new lock in the set gets RECIRC. The test is
   ``parity_free_way_upset.txt``. It needs the testbench to flip a bit in the
   SRAM model, and it checks that Q's acquire still gets RECIRC before the
   limit and that Y and Z are granted after it.

Two owners after two upsets in one set (``lock_two_upsets``)
   P holds X with W parked behind it, and Q holds Y in way 1. Way 1 takes an
   upset, and an op finds it, so way 1 is lost. P releases X, which hands X
   to W. Way 0 (X, owned by W) takes an upset and is found too. Q releases Y,
   which is not found and has no waiter, so it frees the lowest lost way,
   way 0. Way 1 expires because the packets that held locks when it was lost
   (P and Q) have both released. W still holds X, but the set has neither an
   entry of X nor a lost way, so the next acquire of X gets GRANT. In time,
   way 1 expires 16,384 cycles after its error while W, granted more than
   1,384 cycles later, can hold X for 15,000 cycles. The checker stops at the
   state in which W's lock has neither an entry nor a lost way, one step
   before the second GRANT. The test is ``parity_two_upsets.txt``, which ends
   with two owners of X.

Back-to-back acquires without the merge (``bank_no_merge``, R1)
   P acquires X and Q acquires Y of the same empty set one cycle apart. Both
   see way 0 free, both get GRANT, and Q's entry overwrites P's, so a later
   acquire of X by another context would get GRANT too. With injection
   enabled the shortest failure is a release right behind a write with an
   injected parity error, which misses the error. The tests are
   ``r1_back_to_back.txt`` and ``r1_parity_back_to_back.txt``.

Read on the write edge without forwarding (``bank_no_read_edge_forward``)
   An op that enters the bank three cycles after a write reads the SRAM on
   the edge that takes that write and gets the old data. Without the second
   forwarding source it allocates the way that the op ahead just took. The
   test is ``r1_read_edge_forward.txt``.

Deferred grant starved by acquires (``hub_no_empty_slot``, R3)
   A release hands lock K to a parked waiter in the cycle in which acq0 has
   an immediate response, so the grant queues. acq0 then issues acquires to
   other banks every cycle. Without the empty issue slots the queued grant
   never reaches the port. The test is ``r3_deferred_wait.txt``.
   ``age_order_release_wait.txt`` is the worst case of the release head wait
   bound.

Trace files
-----------

A trace in ``tests/cases`` is a plain text file. Lines starting with ``#`` are
comments, and the first comment is the title. The other lines are:

==============================  ===============================================
Line                            Meaning
==============================  ===============================================
``level bank|top``              drive the bank ports or the engine ports
``init TEXT``                   start state, from reset unless stated
``CYCLE UNIT OP FIELD=VALUE``   send a request (``bank``, ``acq0``, ``rel0``)
                                or act on the bench (``inject``, ``axi``,
                                ``sram flip``)
``CYCLE rsp CODE FIELD=VALUE``  expected bank response
``CYCLE PORT expect CODE ...``  expected response sampled at an engine port
``CYCLE PORT issue ctx=C``      the request leaves its port buffer
``CYCLE core reset low=N``      a core reset, with ``rst_n`` low for N cycles
``CYCLE core wait readies``     wait until the request readies rise after the
                                core reset
``R+N ...``                     at N edges after R, the first edge that samples
                                ``rst_n`` high after the last core reset
``E+N ...``                     at N edges after E, an edge that the trace's
                                comments name
``end ...``                     check at the end (SRAM entry, counter, status
                                bit or assertion)
==============================  ===============================================

At bank level, CYCLE counts edges of the bank input register, and a response
is listed at the edge at which it is registered at the bank outputs (three
cycles after its request). At top level, CYCLE counts edges from the first
acceptance, and a response is listed at the edge at which the pipeline
samples it. ``-`` instead of a cycle means in order, each request sent after
the previous response. A range such as ``29..37`` means at some edge within
it. Contexts, keys and locks are letters, and the test chooses values that
map as stated (all in one bank and set unless a line says otherwise).
