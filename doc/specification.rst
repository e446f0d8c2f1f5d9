Izumora-LKE specification
=========================

Izumora-LKE is the flow-lock engine of a SmartNIC match-action pipeline. The
chip has four pipelines with one engine each. Within one pipeline the engine
serializes the packets of a flow at two lock points: a packet acquires the lock
of its flow at the entry stage of a lock point and releases it at the exit
stage, so that no two packets of one flow are between those stages at once.
The engine is built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V,
100 C), with hold closed at the fast corner too.

What the engine does at its ports and registers is specified in the
Izumora-LKE interface document. This document describes how it is built: its
units, pipeline, clocking, reset, floorplan and power, and it derives the main
sizes and margins.

Structure
---------

The design has two levels.

==============  ==========================================================  ===============
Level           Contents                                                    Planned cells
==============  ==========================================================  ===============
``lke_bank``    one lock bank: 1,024 entries in four 128x64 two-port SRAMs,  22,000
                the read-compare-write pipeline and a 32-entry wait list
``lke_top``     the spine (port buffers, scoreboard, crossbars, trunk,      18,000
                response gather, AXI4-Lite slave) and ``u_bank0`` to
                ``u_bank7``
==============  ==========================================================  ===============

The bank is hardened once and placed eight times, as four mirrored pairs on
either side of the spine, so the unique logic is about 40,000 cells and the
engine about 194,000 cells as placed. The cell counts of the first synthesis
are in the section on sizes.

Spine
~~~~~

The spine holds four port buffers, the hazard scoreboard, the 4-by-8 request
crossbar with a round-robin arbiter per bank, the trunk registers, the 8-by-4
response gather with a deferred-grant queue per acquire port, the AXI4-Lite
slave with its registers and counters, the reset synchronizers and the clock
gates.

Each port buffer holds two requests. The key hash is computed between the
request pins and the buffer, so that the scoreboard can compare hashes in the
cycle after a request is registered. The hash has three XOR2 levels, because
the release ports leave only 382 ps (909 - 500 - 27) after their input delay.

The scoreboard has ``SB_ENTRIES`` entries, split into four slices of
``SB_ENTRIES / 4``, one per port. An entry holds the lock point and ``h[15:0]``
of an issued operation, from its issue until its first response reaches the hub
response register. In the cycle after a request reaches the head of its buffer,
the scoreboard compares its lock with every valid entry and with the other
heads, applies the age order between heads of one lock, takes the bank's
round-robin grant and the deferred-queue throttle, allocates an entry in the
port's slice and computes the next registered ready. This loop is the spine's
critical path.

Bank
~~~~

The bank takes one operation per cycle. Its pipeline reads the four ways of the
set, compares them, decides and writes back.

======  ===========================================================================
Stage   Work
======  ===========================================================================
E       bank input register, SRAM read address presented
E+1     SRAM takes the read address, data valid 218 ps later (typical view only)
E+2     compare register: ways compared, forwarding applied, parity checked, wait
        list searched
E+3     decide: result, entry and wait-list writes and the response registered
======  ===========================================================================

The compare stage forwards the registered writes of older operations, including
the write that the SRAM takes on the same edge as the read. The result of the
operation just ahead exists only at the end of its decide stage, so the decide
stage merges that registered result (the way states of the set, and the wait
list's count, free slot and ranks) into its own decision as a one-cycle loop.
The scoreboard never lets two operations on one lock into the pipeline, but
operations on other locks of a set can follow each other in every cycle.

An entry is 32 bits: valid, tag[19:0], owner context[7:0], lock point, waiter
and even parity. SRAM ``w`` holds way ``w`` of every set, with ``set[7:1]`` as
the address and ``set[0]`` selecting the half word, written with the word mask.
A lost way is stored as valid low and waiter high. After reset the bank writes
zeros to all 128 addresses of its four SRAMs, which takes 128 cycles, and then
raises ``init_done``.

The wait list has 32 entries. Each holds the lock, the waiting context and a
rank, the number of waiters of the same lock parked before it. The oldest
waiter of a lock has rank 0, and a hand-over decrements the ranks of the others.

Pipeline and latency
--------------------

A request accepted at edge A is sampled by the pipeline with its first response
at A+9, the same for every bank.

=======  ====================================================================
Edge     Stage
=======  ====================================================================
A        request accepted into the port buffer
A+1      scoreboard, arbitration and allocation done; launch register of the bank
A+2      trunk register next to the bank pair
A+3      bank input register
A+4      SRAM read
A+5      bank compare register
A+6      bank decide, response at the bank's output register
A+7      trunk return register
A+8      hub response register, drives ``P_rsp_*``
A+9      the pipeline samples the response
=======  ====================================================================

Every bank has the same number of trunk registers, so the latency is the same
for every bank. Nine cycles leave one cycle of margin under the limit of ten.
