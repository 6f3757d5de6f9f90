Floorplan: one column for each lane at five lanes
=================================================

At ``LANES = 5`` the core is 185.00 x 139.32 um, and a north and a south pair
in one column would take 2 x 68.28 um of its height (see Floorplan: outlines
at 5 and 6 lanes). Each lane now has a full-height column of its own, with its
pair flush with the north core edge and its logic beside the pair and below
it. The lane region is that column less the pair and its halo, an L of two
boxes. No column holds two pairs, and the southern half of the core, below the
pairs, is free of macros for the buses that cross the die.

The columns are sized from the largest lane, 1,111 um2 of cells, and room for
five hold buffers on every macro input, at the region density of 62%. That
gives columns of 19.66 um, 8.30 um of which lie beside the pair. Rows shorter
than about 14 um beside a macro get no taps, so the columns alternate the side
of their pair from the pool outward. Pairs stand back to back, and the logic
beside two pairs faces each other across 16.6 um. The pairs next to the pool
stand back to back with the pool macros. Three lanes stand west of the pool,
nearer dispatch, and two east of it, with the outer pair flush with the east
edge.

The four pool macros stand against the north edge in two columns of two, with
their pins facing each other across a 24.66 um channel that holds the banks'
logic. A strip of 2.05 um on the east edge, below the outer pair, is sized for
the fill port registers and the inverters behind them. The fill pins keep to
that part of the edge.

=============== ========= ========================================================
Part            Width     Holds
=============== ========= ========================================================
west strip      20.57 um  dispatch, the busy marks, input registers
lanes 0 to 2    19.66 um  one lane each, pairs at 31.45, 42.81 and 70.76 um
pool column     64.10 um  pool macros, sequencers, bank logic, merge, registers
lanes 3 and 4   19.66 um  one lane each, pairs at 146.22 and 177.72 um
east strip      2.05 um   fill port registers
=============== ========= ========================================================

Pairs against one edge or alternating
-------------------------------------

With the repair cells held to their lanes (see Placement: repair cells outside
the lane regions), a global route of the placed design was run as a check,
with a quarter of every layer held back. The same run was made with the pairs
alternating between the north and south edges, column by column, and the pool
macros against the north edge.

=================== ========= ========== ============= ============= ==========
Pairs               WNS (ps)  Hold (ps)  Overflowing   Wire (um)     Area (um2)
                                         gcell edges
=================== ========= ========== ============= ============= ==========
all north           +38.2     -8.7       23            781,056       16,655
alternating         +44.6     -10.0      20            781,391       16,683
=================== ========= ========== ============= ============= ==========

The two differ by less than one placement differs from the next, and the
congestion of the first arrangement sits in the pool channel, which the
second does not change. The pairs stay against one edge, which keeps the
southern half of the core clear.

The final run
-------------

The final run is on the netlist in which the crossing synchronizers are
cleared synchronously and stand on the chains, 75,111 instances. From a clean
build folder, synthesis, floorplan and placement took 80 s at 8 threads. The
worst setup paths at placement, with ideal clocks, lie in the lanes and on
the route into them.

========== ============================================ ============================================
Slack (ps) Startpoint                                   Endpoint
========== ============================================ ============================================
+67.4      ``lane[1].u_lane.current[32]``               ``lane[1].u_lane.current[44]``
+82.7      ``lane[2].u_lane.u_fifo.read_pointer[1]``    ``lane[2].u_lane.u_fifo.filled[2]``
+84.1      ``u_dispatch.routed_replay[34]``             ``lane[4].u_lane.u_fifo.filled[4]``
========== ============================================ ============================================

The first is the modify stage's arithmetic, a chain of full adders, and the
third is the route from dispatch to the easternmost lane. TNS is zero and no
pin is over its slew, capacitance or fanout limit. The floorplan check met
every target, with 17 chains of 95 to 1,220 flops. A shift simulation of the
placed netlist passed on all 17 chains, which hold every flop but the four of
the two reset synchronizers, 19,609 in all. The early sign-off run passed
lock, placement (taps), constrained, exceptions and sdc, with SIGNOFF PARTIAL
as its best verdict.

Where the overflow is
---------------------

On that run, 14 of the 19 overflowing gcell edges lie at the bottom of
the pool channel (around 105, 103 um), where the sequencers below the pool
macros reach the pins on both sides. The other 5 lie over lane 2's lower macro
on M6, crossed by lane 2's commands and updates on their way to the pool and by
the event buses to the eastern lanes::

    M4              575696        225184           39.12%             1 /  0 /  6
    M6              414186        165682           40.00%             1 /  0 /  7
    Total          3294735       1019226           30.93%             3 /  2 / 19
    [INFO GRT-9011] Tightest area (104.9, 103.7) (107.2, 106.0) um: 108% of what detailed routing can fill

Placed densities, cells over the area that macros leave, are 63% in the west
strip, 54 to 55% in lanes 0 to 3, 49% in lane 4, and 61% in the pool column.
Detailed routing was not run, so whether the pool channel routes clean is not
known.

Other lane counts
-----------------

The same scripts were run at 4, 6, 7 and 8 lanes. From 6 lanes on, the core is
tall enough that the lane column stays at its least width (pair and 8 um), so
the lane regions are emptier and the pool column narrower. At 7 and 8 lanes
the pool column is too narrow for two stacks of pool macros, and the four
stack in one column facing east.

====== ========= ================= ============= ========= ============ =============
LANES  Instances Core (um)         Pool macros   WNS (ps)  Lane region  Overflowing
                                                           density      gcell edges
====== ========= ================= ============= ========= ============ =============
4      62,535    168.70 x 128.52   2 stacks      +32.4     50 to 57%    42
5      75,111    185.00 x 139.32   2 stacks      +67.4     50 to 57%    19
6      87,560    199.04 x 150.12   2 stacks      +30.8     52%          11
7      99,544    213.84 x 158.76   1 stack       +32.6     48%          118
8      111,955   224.21 x 169.56   1 stack       +35.7     41 to 44%    266
====== ========= ================= ============= ========= ============ =============

Densities are those the floorplan sets, from the netlist. Every count met
timing at placement and measured 61.8 to 61.9% of starting utilization. At 8
lanes this arrangement overflows on 266 edges, against 43 for the stacked north
and south pairs of the first floorplan, so a count of 7 or 8 would call for
that arrangement again. The 4 and 6 lane netlists were synthesized a few
minutes before the synchronizer change, which puts four more flops on the
chains.
