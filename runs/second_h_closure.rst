Both streams on one lane: the second H and its closure
======================================================

With the replay and the strategy of one instrument on one lane, release 1.1
gave 921 events per kcycle in the single-lane run's mixed window. A probe of
the lane's issue stage showed every lost cycle with the level table full:
behind a full input queue no update found a free issue cycle, so each
insert or cancel for a new level waited while an update took the cycle. An
insert behind a cancel that was not alone also waited while its level's
emptiness was open. Release 1.2 changes the lane (specification, Level lane,
The level table and Cancels in flight, part Second H), keeps the pins of the
1.1 abstract and closes the block again in the frozen outline. This record
covers the deciding runs.

Lane
----

Three changes came out of the probe. Updates take every issue cycle in which
no event enters, so the cycles of trades that find no shadow level carry the
updates. An insert writes its own order into the level word as the tail, and
as the head where the level is known to be empty, so inserts leave nothing
for an update. An insert whose level's emptiness is open goes on with a
second value of H, and the sequencer takes the fill share that matches what
the insert found. A trade waits for a bound level before P only where its
walk finds a shadow level short of P.

On the 1.1 mixed window the first RTL of the change gave 1000. That window
kept its inserts and cancels out of the trades' reach, so the bench now has a
new one (next section).

Bench
-----

The mixed window now runs 400 beats on both instruments of lane 4, each beat
two replay records and a strategy record: inserts at levels that the trades
reach, cancels of the head, a middle order, the tail and the only order,
amends behind trades and deltas still in flight, trades that fill shadow
orders partly and wholly and deltas on levels with and without shadow orders.
Its first version held the lane's work to 0.73 pool accesses an event and
gave 870 per kcycle. A probe of the lane and its sequencer showed why:

=============================================== ======
Cycles of the 1,378-cycle window (lane 4)       Count
=============================================== ======
sequencer active                                1,322
pool accesses granted                           822
issue held, sequencer queue without room        about 75
issue held, trade behind a bound level          35
issue held, second open insert on one level     about 36
=============================================== ======

A read takes the sequencer two cycles, since the step after it depends on the
data, so at 0.73 accesses an event the sequencer had no cycle to spare. The
specification now gives the sequencer's cycles per command (Shadow order
unit), and the window's work is counted in those cycles. Of the 35 cycles in
which a trade waited for a bound level, 11 were trades whose only shadow
level in range was P, which the lane now lets go on.

Synthesis
---------

=================================== ========= ========= ==========
Netlist                             Instances Registers Area (um2)
=================================== ========= ========= ==========
release 1.1                         95,342    23,037    16,692.9
second H, first                     101,931   24,787    17,663.5
second share in the ID field        101,646   24,157    17,504.0
=================================== ========= ========= ==========

The second H added about 10% to each lane (1,575 um2 of lane logic against
1,431) and the sequencers' queues took the second share. A fill takes its
orders' IDs from the pool, so the second share now travels in the fill
command's ID field, which took 630 flops out again.

Layout
------

=============================================== ========= ========= ========= ============
Run                                             Stage     Setup     Hold      Area (um2)
=============================================== ========= ========= ========= ============
lanes at 68%                                    placement stopped   stopped   not placed
second share in the ID field, lanes at 68%      placement stopped   stopped   not placed
lanes at 73%                                    GR        -25.6     +10.2     20,305
lanes at 73%, gate at -30 ps                    route     +2.1      +8.1      21,072
pins from the 1.1 table                         route     -11.0     +7.8      21,051
excess formed as the fill ends                  route     +0.3      +8.1      21,277
setup goal, stitch buffers moving neighbours    route     -23.3     +8.4      not kept
stitch buffers at the SI pin, neighbours locked route     -17.7     +8.3      not kept
stitch buffers at the driver                    route     -25.6     +7.9      not kept
stitch buffers kept within 3 um                 route     +0.3      +8.4      not kept
zero share flagged by the lane, whole flow      route     +13.1     +5.9      21,122
repair rounds to a hold goal of 8 ps            route     +13.3     +10.0     not read
=============================================== ========= ========= ========= ============

Setup and hold are those of the flow's final stage (both corners loaded,
extracted), area the placed standard cells and macros. GR is the global
route after its repair.

At 68% the lane columns grew until the pool column fell to one stack of
macros, and the rest of the core lacked 297 um2 (GPL-0301, 103.9% in the
top-level region). Taking the second share out of the queues left 76 um2
lacking. At 73% the pool column keeps its two facing stacks, and the design
placed at 79% with setup +24.4 ps on placement estimates. The global route's
repair left the dispatch credit paths at -25.6 ps, just past the -25 ps gate
before detailed routing. Routed and repaired, the same database met setup,
so the gate moved to -30 ps.

With the pins at their 1.1 positions the sequencers missed by 11 ps, from
the queue's read index through the share select into the excess register
and into the held order's write. The excess is now formed from the current
command's registers as it ends, and a fill of two shares on the held order
takes the prepare step. On that database sign-off's ``slack`` read setup
+12.0 ps, from pool bank 2's read data into sequencer 2's entry gate, and
hold +6.8 ps, from a dispatch arrival register into its skid buffer.

Raising the repair rounds' setup goal to 12 ps with a 20 ps margin left the
second round at -10.4 ps, and was dropped. Buffers on scan stitches below
12 ps of hold first moved neighbouring cells (1,184 nets routed again) and
then, placed at the SI pin or at the driver with every other cell locked,
were legalized up to 69 um away in the packed west strip, where one left a
dispatch register driving the distance. A buffer that lands more than 3 um
from its driver is now taken out again; on that database 68 of 130 stitches
kept theirs, and hold rose from +8.1 to +8.4 ps without a loss of setup.

The sequencer's test for a zero second share sat behind the share select on
the path into its step register, so the lane now sends the test with the
share. The whole flow from synthesis then ended at setup +13.1 ps and hold
+5.9 ps, its repair rounds having found hold at +4.2 ps and so run none. On
that database sign-off's ``slack`` read setup +23.0 ps and hold +3.7 ps, from
a dispatch skid register into another, below release 1.1's +4.0 ps. The
repair rounds now also run while hold is below 8 ps and repair to a 10 ps
margin. On the same database the first round added 529 hold buffers, and
the stage ended at setup +13.3 ps and hold +10.0 ps. Sign-off's ``slack`` and
``electrical`` checks then passed with setup +23.2 ps (pool bank 0 into
sequencer 4's share register) and hold +6.9 ps (dispatch skid registers at
the fast corner), against release 1.1's +20.6 and +4.0 ps.

=============================================== ========== ========== ==========
Sign-off ``slack``, worst over both modes       Release    1.2, hold  1.2, hold
                                                1.1        +5.9 ps    goal 8 ps
=============================================== ========== ========== ==========
setup, SS                                       +20.6      +23.0      +23.2
hold, FF                                        +4.0       +3.7       +6.9
=============================================== ========== ========== ==========
