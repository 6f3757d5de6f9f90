Floorplan: the channel between the macro stacks
===============================================

Placement met timing, but a global route of the placed design, run as a check
and not as part of the flow, overflowed on 5,302 gcell edges, 3,793 of them on
M6. Over a macro only M6 runs east to west, and every overflowing edge lay over
one macro column for the whole height of the core. At first that was the
easternmost lanes' column, which the fill bus had to cross to reach pins spread
along the east edge. With the fill pins held to the channel's height and the
pool column sized from its own logic, the hot column moved to lane 0's, which
the dispatch buses, the slot marks and the instrument bases all cross between
the west strip and the pool.

Each lane's region then reached from its core edge to the middle of the core,
so the lane regions closed the channel between the north and south stacks to
all other logic. A lane's region now is the logic column beside its pair and
no taller than the pair. The channel is left to the shared logic and to the
buses, and the lane column is widened to keep each lane's region at 62%. The
eastern lanes' pairs stand against the east edge, where the old 16 um east
strip held only the output registers, which now sit in the channel beside the
fill pins.

============================================== ========= ============ ===============
Run                                            Worst     Overflowing  Of these on M6
                                               setup     gcell edges
============================================== ========= ============ ===============
fill pins along the whole east edge            +28.0 ps  5,302        3,793
fill pins in the channel                       met       5,508        4,144
west strip and pool column by their own logic  met       7,180        5,555
lane regions beside the pairs only             +47.2 ps  37           12
============================================== ========= ============ ===============

In the two middle runs only the total negative slack (zero) was recorded.

Global routing wire length fell from 1,259,918 um to 1,090,588 um. The lane
regions are placed at 57 to 60% and the outline is unchanged, 225.18 x 167.40
um of core.

The route was global only, with an adjustment of 0.25 on M2 to M7. Detailed
routing, the clock tree and their effect on the channel were not run.
