Floorplan: starting utilization
===============================

The utilization check read 56% on the 8-lane floorplan, against the 62% at
which the outline had been sized. The specification counts standard cells,
taps and macros over the core at the start. The floorplan script sized the
core from the netlist with every plain flop counted at the size of the scan
flop that replaces it, but the scan flops were only swapped in at placement,
so the floorplan that the check reads still held the smaller plain flops. The
difference at 8 lanes was 2,146 um2, or 5.6 points of a 38,420 um2 core.
A further 0.6 points came from the core height, which is raised by pairs of
rows until the core top lies on the M4 grid, while the width stayed as sized.

Full scan is one of the specification's modes, and every flop is swapped before
any cell is placed, so the scan flops belong to the starting area. The swap now
runs in the floorplan step, before the outline is sized, and the floorplan
holds the netlist that is placed. The width is derived after the height has
been raised to the M4 grid, so the area stays at the starting utilization.

======================================== ============ ============ =================
Floorplan                                Cells        Core (um2)   Check reads
                                         (um2)
======================================== ============ ============ =================
8 lanes, flops swapped at placement      15,276       38,420       56% (55.7%)
5 lanes, same order, on today's outline  10,147       25,775       56.3%, computed
5 lanes, flops swapped first             11,576       25,775       61.83%
======================================== ============ ============ =================

The check's own line on the final floorplan at 5 lanes::

    PASS utilization: 61.83% (target 62 +- 1): cells 11576.2, taps 107.7, macros 4253.6 um2 over a core of 185.00 x 139.32 = 25774.8 um2; 75097 components unplaced

The components are unplaced because the floorplan places only macros, pins
and taps. The outline counts 149 um2 of taps from rows and width, where the
tapper places 108 um2, which leaves the result 0.2 points under 62%. The second
row of the table was not run. It is the plain netlist's area, 14,400 um2 with
macros, plus the taps, over the same core.
