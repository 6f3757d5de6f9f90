Placement: repair cells outside the lane regions
================================================

The first placement of the five-lane floorplan met timing, with +43.9 ps of
setup slack, but a global route run as a check overflowed on 90 gcell edges,
75 of them on M6. Most lay over lane 2's lower macro, which only M6 crosses
from east to west. Of the 232 nets whose routes crossed that macro, 50 had
pins on lane 2 alone and 49 on lane 1 alone, although neither lane has cells
east of that macro::

    net11853  lane[1].u_lane.u_memory.bank[1].u_regfile_11853 (TIEHIx1) at 80.7, 84.8
              lane[1].u_lane.u_memory.bank[1].u_regfile wmask_in[0] at 42.8, 73.2

The electrical repair gives each constant macro input its own tie cell, and
adds buffers, and none of these new cells joins a group. The legalizer then
keeps them out of every lane region and moves them to the nearest free rows,
here the west edge of the pool column. Lanes 1 and 2 had cells up to 81 and
101 um east, and lanes 3 and 4 down to 124 um, a full column or more away from
their own macros.

After each repair, before legalization, a new cell now joins a lane's group
when every cell and macro that it connects to belongs to that lane. The check
runs until no cell joins, so buffer chains join too. A cell that also connects
to shared logic or to a port stays free.

============================ ========= ========== ============= ============= ==========
Run                          WNS (ps)  Hold (ps)  Overflowing   Wire (um)     Area (um2)
                                                  gcell edges
============================ ========= ========== ============= ============= ==========
new cells in no group        +43.9     -8.7       91 tracks on  808,258       16,638
                                                  90
new cells join their lane    +38.2     -8.7       23            781,056       16,655
============================ ========= ========== ============= ============= ==========

The first legalization placed 763 cells in their lanes and the second 121.
Every lane's cells now lie inside its column. Both runs are timed at the slow
corner with ideal clocks, scan flops, clock gates, 5% derates and 30 ps of
setup uncertainty. The clock tree and its buffers, which also join no group,
were not built here.
