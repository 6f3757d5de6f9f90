Closure after the level table change
====================================

The level table in each lane and the head tables and held order in each
sequencer replaced the pending table, so that same-level trades, inserts and
cancels no longer wait at issue (design review DR-24 to DR-32). The outline
stays the one fixed at RTL freeze. Every run below is the flow as committed at
its point, from synthesis to the stage named, at 8 threads.

Synthesis
---------

=============================== ========= ========= ============== =========
Netlist                         Instances Registers Area (um2)     Worst (ps)
=============================== ========= ========= ============== =========
pending table (the frozen RTL)  75,111    19,627    14,274.5       -616.2
level table, claims at issue    89,973    22,822    16,218.8       -585.6
level table, claims a cycle on  88,930    22,807    16,220.1       -346.9
=============================== ========= ========= ============== =========

Worst slack is the synthesis estimate, by ideal clocks and wires by fanout
before any repair. Each lane grows by about 1,840 cells (the eight-entry
table with its counts, returned sizes and head and tail copies) and each
sequencer by about 1,150 (its head table, the held order and the head field
in its queue). The first version looked up a trade step's table entry after
the walk search, which put the table's counters at the end of the find-first
path::

    Endpoint lane[2].u_lane/u_table.entry_count[4]$_SDFF_PP0_/D, slack -585.5804

Claims are now made one cycle later from the issue register, and issue keeps
a free entry for the claim ahead of it. The walk's range check against
pending cancels also lost its lower bound, since no cancel can enter issue
while a walk goes on.

Layout
------

====================================== ========= ======== ======== ======= ==========
Run                                    Stage     Setup    Hold     Router  Area (um2)
                                                 (ps)     (ps)     DRC
====================================== ========= ======== ======== ======= ==========
claims a cycle on                      GR        -24.1    +7.8     not run 19,021
range check without lower bound        GR        -52.1    +4.4     not run 18,977
held write loaded at the command       GR        -37.6    +4.6     not run 19,045
fall-through prepare, record room      GR        -20.2    -8.3     not run 18,985
gate at -25 ps                         route     -6.6     -26.7    0       19,720
timing repair stage                    route     +3.9     +7.4     0       not kept
same, electrical repair added          route     +4.0     -18.5    0       not kept
same, hold repaired once more          route     +4.0     +7.0     0       19,761
====================================== ========= ======== ======== ======= ==========

GR rows are the flow's own slack after the repair on the global routes, with
both corners loaded, and route rows those of the final stage on extracted
wires. Area is the design area that the placement stage reports, macros
included, for the GR rows, and that of the final stage for the route rows. Placement utilization rose from 64% to 74% of the frozen core.

The GR misses moved as each was fixed. The first ran from dispatch through
the FIFO bypass and the table lookups into the FIFO pointers. The second was
in the sequencers: the held order's size arithmetic and write select on the
way to the pool macros, and pool read data into the cancel search flags::

    u_shadow.sequencers[0].u_sequencer.writing_hit$_SDFF_PP0_ u_shadow.banks[1].u_memory.u_macro -125.9

The write register is now loaded with the held order's entry as its fill
starts, so only the arbiter lies between the flops and the macro. The third
ran from a lane's command register across the block into that load, and a
fill that falls through an empty queue now forms its write a cycle later from
its own registers. The fourth ran from the bank grant into the record queue's
full flag, and an access now asks only while two record entries are free.
What remained were dispatch paths of the frozen RTL, base subtract and window
check into the route register, at -20.2 ps with -79 ps total.

The routed block then missed by -6.6 ps setup and -26.7 ps hold, the hold
misses at the write data of a level macro::

    lane[2].u_lane.chain_word[42]$_DFF_P_ -> lane[2].u_lane.u_memory.bank[0].u_regfile/wdata_in[42]  -26.7 (fast)

The new timing repair stage (``flow/timing_eco.tcl``) extracts the routed
database, repairs setup and hold on those wires, routes again only the nets
that it touched (about 1,800) and leaves the rest. Its first version left two
hold buffers over the 320 ps slew limit, an electrical repair alone then
moved hold to -18.5 ps, and a second hold repair after it closed both.

The sign-off's slack check on that database, at both corners in both modes
with 5% OCV, gave setup +15.5 ps and hold +2.7 ps, and its electrical check
passed. The clock insertion check gave at most 351.4 ps (limit 380) with the
port registers within 26.5 ps of the mean (limit 30).

The sixth whole sign-off run then found two clock pins over the 60 ps slew
limit at the typical corner, at an x4 command queue register. The timing
repair stage now keeps x3 and x4 registers out of its repair, and the routed
block came out with the same +4.0 ps setup and +7.0 ps hold, but the
register was x4 already after the route stage, and the miss stayed
(``signoff_release``). Its cause, a register that the tree builder had moved
144 um from the leaf that clocks it, and the change to the timing repair
stage that closed it are in ``clock_leaf_slew``. The whole sign-off runs on a clean checkout and is recorded in
``signoff_whole``.
