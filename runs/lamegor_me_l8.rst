Top level lamegor_me_l8: floorplan, tree and routed block
=========================================================

The top of the sixteen-instrument derivative holds dispatch, the register
block and bridge, the shadow order unit with its four pool macros, the fill
merge and the eight lane blocks ``lane[k].u_lane`` (hardened ``lm_lane``, in
the ``facing`` shape, see floorplan_arrangement.rst). Synthesis takes the
lanes as black boxes timed by the lane's slow Liberty. The die is 248.616 x
191.700 um with a core margin of 1.08 um.

.. image:: lamegor_me_l8_placed.png
   :width: 60%

Regions
-------

================== ====================== ======================== =====================================
Region             x (um)                 y (um)                   Contents
================== ====================== ======================== =====================================
west strip         1.080 to 22.680        whole core               replay, order and register port
                                                                   registers, dispatch, registers, bridge
lanes 0 and 4      22.704 to 64.608       north and south rows     R0 (north), MX (south)
gap                64.608 to 70.032       north and south rows     lane 0 and 4 command pins, buffers
lanes 1 and 5      70.032 to 111.936      north and south rows     R0, MX
pool column        111.936 to 152.904     whole core               sequencers, bank logic, merge;
                                                                   pool macros at x 134.676 to 151.396
lanes 2 and 6      152.904 to 194.808     north and south rows     MY, R180
gap                194.808 to 200.232     north and south rows     lane 3 and 7 command pins, buffers
lanes 3 and 7      200.232 to 242.136     north and south rows     MY, R180
east strip         242.136 to 247.536     whole core               fill port registers
channel            22.680 to 242.136      71.304 to 120.384        event buses to every lane, commands
                                                                   to the pool, merge output east
================== ====================== ======================== =====================================

The north row stands at y 120.384 to 190.584 and the south row at 1.104 to
71.304, both on the M4 pitch so that the blocks' M4 pins lie on the tracks.
The pool macros (banks 0 to 3) stand at y 120.384, 169.008, 49.680 and 1.104,
one above and one below each row's command pins, facing west. The top's own
cells, taps and pool macros take 12,248 um2 of the 23,180 um2 beside the lanes
(52.8%) at the floorplan and 81% of the core, lanes included, once routed.

Pins follow flow/top/pin_table.csv, which flow/top/pin_table.py writes from
the released ports: ``rpl_`` along the whole west edge and ``fill_`` along the
whole east edge at 15 M4 tracks, ``ord_`` above and ``ahb_`` below the west
strip at 3 M5 tracks, and clocks, resets and scan within 10 um of the middle
of the south edge.

The grid keeps the released M1/M2 followpins, M5, M6 and M7 straps over the
top's own rows and the released macro grid over the pool macros. M8 and M9
straps run over the whole core, and over each lane block a grid with only
M7 to M8 vias lands the M8 straps on the block's M7 supply pins (33 via
arrays a block).

Placement and timing by group
-----------------------------

Scan flops are swapped in at the floorplan, and the 17 chains are stitched
after a first global placement: each lane's two chains run on into 1,141 of
the top's core flops, taken along a sweep of 10 um columns and handed to the
chains by their lane's place from west to east, and chain 16 holds the 95
fabric flops. Placement at the slow corner, with ideal clocks, scan flops,
clock gates, 5% derates and 30 ps of uncertainty, met with +21.6 ps
(``u_shadow.sequencers[6].u_sequencer.left[1]`` to ``write_entry[6]``) and no
negative total. The worst path of each group, with the delay of its wires and
of its cells (a lane's output includes the block's clock to output):

============ ========= ====== ======= ========================================================================
Group        Slack     Wires  Cells   Start to end
============ ========= ====== ======= ========================================================================
merge        +50.6 ps  30.2   800.2   ``u_shadow.sequencers[6].u_sequencer.record_read_index[1]`` to
                                      ``u_merge.merged[93]``
pool banks   +92.7 ps  40.2   739.1   ``u_shadow.sequencers[3].u_sequencer.writing_new`` to
                                      ``u_shadow.banks[0].u_memory.u_macro``
bank reads   +31.6 ps  30.2   830.8   ``u_shadow.banks[3].u_memory.u_macro`` to
                                      ``u_shadow.sequencers[1].u_sequencer.left[13]``
lane inputs  +32.5 ps  17.7   247.3   ``u_dispatch.routed_order[71]`` to ``lane[5].u_lane``
far lanes    +44.9 ps  32.2   261.2   ``u_dispatch.routed_order[70]`` to ``lane[3].u_lane``
lane outputs +21.8 ps  11.1   974.8   ``lane[0].u_lane`` (command) to
                                      ``u_shadow.sequencers[0].u_sequencer.write_entry[13]``
============ ========= ====== ======= ========================================================================

Every group is set by logic depth, not by wire: the merge takes 800 ps of
cells across the 16 instruments' records, the bank reads 831 ps behind the
macro's clock to output, and a lane's command 975 ps from the lane's clock
pin to the sequencer's entry. The synthesis estimate of -164 ps on the merge
did not come about. On the global route of the same placement the worst was
-36.2 ps, the merge at -17.4 ps and the farthest lane at -11.4 ps, which the
repairs after the tree closed.

Clock tree
----------

The pool macros' and lane blocks' clock pins are taken off ``clk_core``
before the tree is built. The pool macros are hung on leaves of the register
tree as in the released flow. The lane blocks hang on a tree of their own: a
root beside the clock port, and one strong buffer at the middle of each
side's four clk pins that drives them. The lane's slow Liberty gives its
insertion as 128.3 ps (max_clock_tree_path), so the blocks' pins aim at the
registers' mean less that. Of nine feeds the port's own net brought them
nearest. Fed one by one from the nearest nodes of the register tree, the
blocks had come out -27 to +58 ps from the mean, and hung on the tree's root
they made the whole tree 58 ps later.

At the slow corner, once routed and extracted:

======================================= ========================== ==========================
Sinks                                   Top's own run              Flat, both levels
======================================= ========================== ==========================
top registers (18,250)                  237.4 to 280.6, mean 254.4 237.4 to 280.6, mean 254.4
pool macro clock pins (4)               220.7 to 223.7             220.7 to 223.7
lane clk pins (8)                       117.8 to 122.7
lane registers (18,232)                 -8.2 to -3.4 from the mean 234.9 to 254.0, mean 243.4
lane macro clock pins (32)                                         224.5 to 260.1
port registers (506)                    -9.9 to +20.2 from mean
all registers and macro pins (36,518)                              220.7 to 280.6
======================================= ========================== ==========================

All figures are in ps. The top's own run places the lane registers at the
clk pin's arrival plus the lane's 128.3 ps. The flat column comes from ``make top-flat-clock``,
which links the top's final netlist with the lane's routed netlist and reads
each copy's parasitics. At the fast corner every sink lies at 128.6 to
175.9 ps. The same flat session reads setup +31.0 ps at the slow corner and
hold +16.4 ps at the fast one for ``clk_core``, where the top alone, with the
lanes by their Liberty, reads +31.0 and +14.0 ps.

Routed block
------------

================================ =========================
Figure                           Result
================================ =========================
setup, slow corner, extracted    +31.0 ps (sequencer 2)
hold, fast corner, extracted     +14.0 ps (``ord_tdata[92]``)
router violations                0
global route overflow            0
unrouted nets, electrical misses 0, 0
cells (no taps or fill)          93,098: RVT 77.1%, LVT 12.8%, SLVT 10.1%
signal wire                      717,217 um
landing gate                     PASS
GDS                              build/top/final/lamegor_me.gds, 8 lm_lane placements
================================ =========================

The GDS is merged with the lane's own GDS; the pool and lane macros stay
empty cells, as the kit has no layout for them. The early sign-off on the
placed DEF passed lock, placement, constrained, exceptions and sdc in both
modes. On the routed block the sign-off's own extraction and timing, with the
lanes by their Liberty, passed slack and electrical in both modes at SS, TT
and FF:

===================== ============ ============ ============
Mode, check           SS           TT           FF
===================== ============ ============ ============
func setup            +38.6 ps     +174.8 ps    +234.1 ps
func hold             +39.1 ps     +26.4 ps     +12.6 ps
shift setup           +630.1 ps    +725.4 ps    +776.2 ps
shift hold            +39.1 ps     +26.4 ps     +12.6 ps
===================== ============ ============ ============

The worst setup runs from ``u_shadow.sequencers[3].u_sequencer.record_count[2]``
to ``sequencers[2].u_sequencer.write_entry[41]``, and the worst hold from
``ord_tdata[92]`` to ``u_dispatch.arrival_order[28]``. Its clocks check passed
too: port registers within 23.1 ps of the mean at SS (``u_merge.out[73]``,
against 47.6 ps), 27.9 ps of clock-pin slew at TT (against 60 ps) and a mean
core clock arrival of 256.8 ps at SS. These checks took 24 minutes on 4 jobs.

.. image:: lamegor_me_l8_routed.png
   :width: 60%

The picture is the routed top of the merged sources, which the first whole
sign-off judged (``derivative_signoff.rst``), with the same floorplan.

``make top-scan-shift`` links the top's final netlist with the lane's into
one flat netlist and shifts every chain with the release's scan shift check.
It passed in 26 s: 17 chains of 2,279 to 2,281 flops on the core clock and
95 on the fabric clock, 36,575 of the 36,579 flops (all but the two reset
synchronizers' stages), with 4,378 bits compared after 2,409 shifts.

Run time
--------

On 8 threads, from a clean build folder with the lane's views in place:

=========================================== ==========
Stage                                       Wall time
=========================================== ==========
synthesis                                   9.6 s
floorplan, scan flops, pins, grid           1.7 s
placement, chains, repair                   52.8 s
global route check of the placement         13.8 s
clock tree and repair                       46.6 s
global route, repair, detailed route        83.7 s
route repair, timing repair, final stage    32.9 s
GDS                                         16.4 s
picture                                     9.1 s
flat clock insertion                        11 s
early sign-off (4 jobs)                     about 2.5 min
=========================================== ==========

Open points
-----------

The hold repair on the global routes added 9,362 buffers (a margin of 20 ps,
as released), about a tenth of the cells. One run with 10 ps added 4,351
there, but the timing repair on the extracted routes then routed 10,671 nets
again and the block ended only 1,632 cells smaller, at +31.4 ps of setup and
+12.4 ps of hold, so the released margin stays.

The pool macros are hung 31 to 34 ps before the mean, as in the released
flow, so their paths carry that skew.

The runs used the lane's views, final netlist, parasitics and GDS of its
commit d185089 from a copy outside the lane's build folder
(``LANE_BUILD=build/lane_snapshot/lane``), and the RTL before the fill
merge's change of commit 6ea73e1. The same flow on the merged sources, with
the lane built beside it, gives setup +27.7 ps and hold +12.4 ps at the
landing gate. The first whole sign-off of both levels is in
``derivative_signoff.rst``, and the floorplan of both levels is held
by ``make check-floorplan`` (``scripts/check_floorplan.py``).
