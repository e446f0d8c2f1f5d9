lke_top, scoreboard of 48 entries
=================================

The first synthesis counted 5,419 cells for a bank and 10,308 for the spine,
far below the planned 22,000 and 18,000. ``SB_ENTRIES`` moves the size most, so
this run tried 48, the end of the accepted range nearest the planned size.

The spine grew to 12,121 cells (8.8% SLVT) and placed with a worst setup slack
of +39.1 ps at SS. The testbench passed at the same throughput as with 32
entries (3.24 operations per cycle), and its peak scoreboard occupancy read 28.
The mutant run then showed why: four of its five survivors were faults in
scoreboard entries 8 to 11 of a slice, which no input can reach.

.. code-block:: text

   survivor 1:  u_scoreboard.entry_hash_q[741] stuck at 0
   survivor 19: u_scoreboard.entry_valid_q[30] stuck at 1 in the free-entry pick
   survivor 25: '!slice_full[p]' stuck at 0 in the entry write
   survivor 98: u_scoreboard.entry_valid_q[16] stuck at 1 in the free-entry pick

An entry is allocated at the issue edge and freed at the edge seven cycles
later, where the port's eighth issue allocates another, so a port never holds
more than 8 entries. Slices of 12 carry 4 entries per port that can never be
allocated, which would add cells that serve no function. ``SB_ENTRIES`` went
back to 32, where every entry can be used and the throughput is the same.

==================  ===========  ===========
Figure              32 entries   48 entries
==================  ===========  ===========
spine cells         10,308       12,121
setup WNS (SS)      +32.9 ps     +39.1 ps
ops_per_cycle       3.24         3.24
mutants caught      see CI       25 of 30
==================  ===========  ===========
