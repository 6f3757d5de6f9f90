Floorplan: outlines at 5 and 6 lanes
====================================

The floorplan was tried on the netlists of the lane-count sweep, to see whether
the arrangement of the plan holds at the counts that come nearer the planned
size. Each lane's two-port pair stacks against the north or south core edge,
so a north and a south pair in one column take 2 x 68.28 um of the height,
halo included. The outline at 62% and 1.35 to 1 follows the netlist area.

====== ====================== =============== ==================================
LANES  Core (um)              Channel (um)    Result
====== ====================== =============== ==================================
5      185.54 x 139.32        2.8             stopped, no channel
6      199.69 x 147.96        11.4            stopped, channel under 20 um
8      225.18 x 167.40        30.8            placed, timing met
====== ====================== =============== ==================================

At 6 lanes a run with the least channel lowered to 10 um went on to the pins,
and there the 258 fill pins, which must reach the east edge through the
channel, found no room on 11.4 um of edge, on M4 alone or on M4 and M6. The
floorplan script stops at both counts, by design.

Five lanes come nearest the planned 77,000 instances, but the stacked pairs do
not fit their outline. That count needs a taller outline (about 1.06 to 1 for a
20 um channel at 62%), a lower starting utilization (about 48% at 1.35 to 1),
or pairs of another shape. None was tried.
