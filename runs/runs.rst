Runs
====

The runs down to the second electrical repair are at ``LANES = 8``, the lane
count rows at the counts that they name, and the rest at ``LANES = 5``. Each
is timed at the slow corner with ideal clocks, scan flops, clock gates, 5%
derates and the setup uncertainty in. Hold is the worst hold slack under those
ideal clocks, before the tree, and is not judged. Overflow is the count of
overflowing gcell edges from a global route run as a check after placement.
Area is the standard cell and macro area of the netlist at the stage reached.

============================= ========================= ========= ========= ========= ========= ======== ======== ==========
Run                           Record                    Stage     WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC      Area (um2)
============================= ========================= ========= ========= ========= ========= ======== ======== ==========
lane count sweep              ``synthesis_lanes``       synthesis not timed not timed not timed not run  not run  20,981
lanes merged in synthesis     ``place_shared_gates``    placement -685.7    -132,391  -7.0      not run  not run  23,905
lanes built in place          ``place_shared_gates``    placement -510.3    -128,759  -7.2      not run  not run  24,194
repairs keep the logic        ``place_shared_gates``    placement -222.5    -4,873    -7.3      not run  not run  24,186
setup repair after legalizing ``place_repair_order``    placement +28.0     0         -7.3      5,302    not run  24,253
fill pins in the channel      ``floorplan_channel``     placement met       0         -7.2      5,508    not run  24,267
strips sized by own logic     ``floorplan_channel``     placement met       0         -9.6      7,180    not run  24,300
open channel                  ``floorplan_channel``     placement +47.2     0         -8.0      37       not run  24,177
chains stitched               ``place_scan_chains``     placement +44.9     0         -7.2      52       not run  24,145
second electrical repair      ``place_repair_order``    placement +39.8     0         -7.3      43       not run  24,199
5 and 6 lanes                 ``floorplan_lane_counts`` floorplan not timed not timed not timed not run  not run  not placed
scan flops before the outline ``floorplan_utilization`` floorplan not timed not timed not timed not run  not run  15,830
one column for each lane      ``place_lane_groups``     placement +43.9     0         -8.7      90       not run  16,638
repair cells join their lane  ``place_lane_groups``     placement +38.2     0         -8.7      23       not run  16,655
pairs alternating             ``floorplan_five_lanes``  placement +44.6     0         -10.0     20       not run  16,683
synchronizers on the chains   ``floorplan_five_lanes``  placement +67.4     0         -8.6      19       not run  16,581
4, 6, 7 and 8 lanes, worst    ``floorplan_five_lanes``  placement +30.8     0         -9.8      266      not run  by count
tree, nearest leaf, 8 lanes   ``cts_macro_clocks``      tree      +4.4      0         +9.9      not run  not run  25,405
tree, by arrival, 8 lanes     ``cts_macro_clocks``      tree      +35.5     0         +9.2      not run  not run  25,367
vias on pins, 8 lanes         ``route_pin_access``      route     not timed not timed not timed 0        7,322    not kept
vias off pins, 8 lanes        ``route_pin_access``      route     +22.4     0         +3.3      0        8        26,261
tree, 5 lanes                 ``cts_macro_clocks``      tree      +19.8     0         +10.0     not run  not run  17,093
vias on pins                  ``route_pin_access``      route     not timed not timed not timed 0        2,438    not kept
vias off pins                 ``route_pin_access``      route     +14.5     0         -8.3      0        2        17,240
hold margin 20 ps             ``route_pin_access``      route     +33.1     0         +10.1     0        2        17,589
the flow's placement          ``signoff_first``         route     +34.5     0         +9.8      0        2        17,643
tree slew aim 90 ps           ``cts_macro_clocks``      route     +46.3     0         +6.6      0        2        not kept
sink slew limit 100 ps        ``cts_macro_clocks``      route     +27.3     0         +8.8      0        2        17,652
macro buffers at the macro    ``cts_macro_clocks``      route     +65.8     0         +7.7      0        2        not kept
32 registers a leaf           ``signoff_first``         route     +35.5     0         +12.6     0        2        17,709
pool gap, gates moved         ``route_repair``          route     +41.7     0         +11.2     0        0        17,784
scan enable timed in layout   ``signoff_whole``         placement -519.4    -47,646   +21.4     not run  not run  16,558
scan enable free, untimed     ``signoff_whole``         route     +31.1     0         +8.9      0        2        17,704
route repair stage            ``route_repair``          route     +31.1     0         +8.9      0        0        17,704
macro grid, sinks at 84 ps    ``signoff_whole``         route     +23.2     0         +10.4     0        0        17,759
port registers on all paths   ``cts_gates_ports``       route     +80.8     0         +9.0      0        0        not kept
slew repair after hold repair ``signoff_whole``         route     +80.3     0         +7.9      0        0        17,707
clock buffers join lanes      ``signoff_whole``         route     +35.1     0         +10.3     0        0        17,708
level table claims at read    ``level_table_closure``   GR        -24.1     not kept  +7.8      0        not run  19,021
prepare and record room       ``level_table_closure``   GR        -20.2     -79       -8.3      0        not run  18,985
level table, gate at -25 ps   ``level_table_closure``   route     -6.6      -39.1     -26.7     0        0        19,720
timing repair stage           ``level_table_closure``   route     +4.0      0         +7.0      0        0        19,761
registers back after tree     ``clock_leaf_slew``       route     -55.0     -489.2    +2.0      not kept 0        19,695
far registers moved, routed   ``clock_leaf_slew``       route     -0.8      -0.8      -11.7     0        0        not kept
two repair rounds             ``clock_leaf_slew``       route     -11.6     not kept  -24.7     0        0        not kept
clock cells hold sites        ``clock_leaf_slew``       route     -6.0      not kept  +5.7      0        0        not kept
port nets held                ``clock_leaf_slew``       route     +3.1      0         +7.7      0        0        19,765
cancel change, lanes at 62%   ``cancel_closure``        placement stopped   not timed not timed not run  not run  not kept
lanes at 66%                  ``cancel_closure``        GR        -26.0     -988      +7.3      0        not run  not kept
lanes at 68%, two pool stacks ``cancel_closure``        route     +16.5     0         +7.6      0        0        20,752
leaf cap on moved registers   ``cancel_closure``        route     +6.1      0         +7.9      0        0        20,689
second H, lanes at 68%        ``second_h_closure``      placement stopped   not timed not timed not run  not run  not kept
lanes at 73%, gate at -30 ps  ``second_h_closure``      route     +2.1      0         +8.1      not read 0        21,072
pins from the 1.1 table       ``second_h_closure``      route     -11.0     not kept  +7.8      not read 0        21,051
excess as the fill ends       ``second_h_closure``      route     +0.3      0         +8.1      not read 0        21,277
stitch buffers within 3 um    ``second_h_closure``      route     +0.3      0         +8.4      not read 0        not kept
zero share from the lane      ``second_h_closure``      route     +13.1     0         +5.9      not read 0        21,122
hold goal 8 ps                ``second_h_closure``      route     +13.3     0         +10.0     1        0        21,150
ECO 1, bus errors             ``eco1_bus_error``        route     +13.3     0         +10.0     not read 0        21,151
derivative trial synthesis    ``derivative_synthesis``  synthesis not timed not timed not timed not run  not run  28,708
lane, events at 380 ps        ``lm_lane_closure``       placement -120.5    not kept  +18.6     not run  not run  not read
lane, events at 250 ps        ``lm_lane_closure``       route     +25.0     0         +16.4     not read 0        not read
top, facing                   ``floorplan_arrangement`` GR        -8.5      -9.6      not kept  1,834    not run  not read
top, columns                  ``floorplan_arrangement`` GR        -146.5    -31,650.7 not kept  53,668   not run  not read
top, pool macros flank        ``lamegor_me_l8``         route     +31.0     0         +14.0     0        0        not read
derivative, merged sources    ``derivative_signoff``    route     +27.7     0         +12.4     0        0        not read
reset bound, shift gates      ``shift_gates_reset``     route     +30.7     0         +11.0     not read 0        not read
lane, update at the issue     ``derivative_lane_rate``  placement -105.3    -9,991.1  +27.3     not run  not run  not read
lane, update read at its take ``derivative_lane_rate``  route     +8.9      0         +14.2     not read 0        not read
lane, port nets held          ``derivative_signoff``    route     +21.4     0         +15.1     not read 0        not read
top, port nets held           ``derivative_signoff``    route     +25.4     0         +12.5     not read 0        not read
lane, early end, registers    ``lane_own_instrument``   route     +14.5     0         +14.9     not read 0        not read
lane, early end, modify carry ``lane_own_instrument``   route     +14.9     0         +15.9     not read 0        not read
top, early end, modify carry  ``lane_own_instrument``   route     +38.7     0         +11.4     not read 0        not read
lane, guess, 70.2 um          ``lane_walk_guess``       tree      stopped   not timed not timed not run  not run  not read
lane, guess, 74.52 um         ``lane_walk_guess``       route     -0.2      -0.2      +16.3     not read not read not read
lane, gate opens while work   ``lane_walk_guess``       route     +19.8     0         +16.4     not read 0        not read
top, guess                    ``lane_walk_guess``       route     +38.8     0         +12.4     not read 0        not read
lane, fifth whole run         ``derivative_signoff``    route     +16.0     0         +16.2     not read 0        not read
top, fifth whole run          ``derivative_signoff``    route     +24.3     0         +12.5     not read 0        not read
top, port buffers             ``top_grid_drop``         route     +15.0     0         +16.5     not read not read not read
top, M8 every 5.4 um          ``top_grid_drop``         route     +31.7     0         +12.7     0        0        not read
top, pool grid one row        ``top_grid_drop``         route     +26.9     0         +11.9     0        0        not read
lane, density 0.94 at start   ``lane_step_write``       repair    stopped   not timed not timed not read not run  not read
lane, sixth whole run         ``derivative_signoff``    route     +13.6     0         +14.4     not read 0        not read
top, sixth whole run          ``derivative_signoff``    route     +32.6     0         +13.5     not read 0        not read
============================= ========================= ========= ========= ========= ========= ======== ======== ==========

The first placement also failed the floorplan check on five macros that lay
outside the core (``floorplan_track_grid``).

The last placement is drawn in ``lamegor_me_placed.png``. Each lane has a
column of its own with its pair against the north edge, the pool macros stand
in two facing columns in the middle, and the shared logic fills the west strip
and the pool column.

The rows from the clock tree on are timed with the tree built and both the
slow and the fast corner loaded. WNS is the worst setup slack and Hold the
worst hold slack over both corners, on placement estimates after the tree and
on extracted wires after routing. Overflow there is that of the flow's own
global route after its repair, and DRC is the count that the detailed router
leaves. The 8-lane rows ran on a copy of the last 8-lane placement. Of the
5-lane rows, the first four and the one with the macro buffers at the macro
ran on a copy of an earlier 5-lane placement, and the rest on the flow's
placement as committed. From the pool gap on, each row is the flow as
committed at its point, from synthesis to the final stage, but for the
first four rows of ``clock_leaf_slew``, which ran the tree stage or the
timing repair stage as that record describes before the stage was
committed. The row "macro grid" is the database of the second whole
sign-off run, "port registers on all paths" that of the third, "slew repair
after hold repair" that of the fourth, "clock buffers join lanes" that of
the fifth, "timing repair stage" that of the sixth, "port nets held"
that of the seventh, "leaf cap on moved registers" that of the eighth,
release 1.1 (the ninth and tenth runs wrote the same DEF), and "hold goal
8 ps" that of the eleventh, release 1.2. The row "ECO 1, bus errors" is
the release 1.2 database with the ECO of release 1.3 applied by its own
stage, and its new cells are drawn in ``lamegor_me_eco1.png``. The run with
scan enable timed stopped at global route, 725.6 ps short of setup. The
release 1.2 run is drawn in ``lamegor_me_routed.png``.

The derivative's rows run at ``LANES = 8`` in two levels. The trial
synthesis is the three netlists of ``derivative_synthesis`` (its area is that
of the flat netlist's cells and macros by Liberty). The lane rows are the lane
block alone in its facing outline, and the top rows are the top with the
lane blocks by their views, the arrangements compared on the lane's placed
views and the routed rows on its routed views. The row "derivative, merged
sources" (record ``derivative_signoff``) is the flow of both levels on
the merged sources, whose database the first whole sign-off judged. The
rows "port nets held" are the flow of commit 06b567d, with the lane's walk
register and update stages, whose databases the third whole sign-off judged.
The row "lane, early end, registers" is the flow of commit 355f103, and the
rows "early end, modify carry" are that of commit 87f2879, whose databases
the fourth whole sign-off judged. They are drawn in
``lamegor_me_l8_routed.png`` and ``lm_lane_facing.png``. The rows "guess"
are the flow of the lane change for the event behind a walk's first step,
whose first version stopped in the tree stage in the old outline, and the
row "gate opens while work" is that of commit 2077cc3, with the top on its
views. The rows "fifth whole run" are the flow of commit adad547, whose
databases the fifth whole sign-off judged (the lane's row differs from the
row before it by the ghost's bypass of commit f54fc2d). The row "top, port
buffers" is the flow of commit 49d2a95, "top, M8 every 5.4 um" a trial of the
grid of d4d662b, and "top, pool grid one row" the flow of commit 5fd1a2f, all
on the lane databases that the head builds. The row "lane, density 0.94 at
start" is a trial of the lane of commit 769c877 with its one placement
density at 0.94, which stopped in the timing repair stage, and the rows
"sixth whole run" are the flow of commits 19398dd (lane) and 6a4b4fb (top),
whose databases the sixth whole sign-off judged. The row "lane, update read at its take" ran at four threads, the
others at eight.
