# outline, fixed from the trial netlists at 62% over all levels
set frozen_core {246.456 189.540}
lassign $frozen_core core_width core_height
set core_margin 1.08

# lane blocks
set lane_block lm_lane
set lane_pattern {lane\[([0-9]+)\]\.u_lane}
# Neighbours whose pins meet stand this gap apart. Its middle 2.4 um keeps
# rows between the macro halos, because the block's outputs drive at most
# 23 fF and need a buffer beside the pin: in a gap of two halos the nearest
# site was 23 to 47 um down the gap, and the lane's command pins reached
# 350 ps of delay and 567 ps of slew.
set lane_gap 5.400
# orientations of the copies in columns, alternating so that pairs share a gap
set columns_orients {R0 MY}

# regions
# The west strip holds dispatch, the register block, the bridge and the input
# registers of the replay, order and register ports. Their 2,240 um2 of
# cells at 62% need 3,600 um2, a strip 19 um wide over the core height. The
# order and register pins stand above and below it.
set west_strip 21.600
set east_strip 5.400
set pool_macro fakeram7_128x64
set macro_halo_x 1.5
set macro_halo_y 1.08
set pool_gap 0.120

# pins, from flow/top/pin_table.py
set pin_table flow/top/pin_table.csv

# power grid
set supply_pin_layer M9

# placement
set scan_chains flow/top/scan_chains.tcl

# clock tree
# Sign-off holds every clock pin to 60 ps of slew at the typical corner.
# Leaves of 64 registers reached 62 ps there, so a leaf drives at most 32.
# Typical slew is about two thirds of the slow corner's, and sinks held to
# 90 ps there still left eight pins at 60.3 ps, so they are held to 84 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_skew 40
set sink_slew 84
set leaf_size 32
set gate_reach 10.0

# routing
set pin_access_macros [list $pool_macro]

# hold margins of the repairs after the tree, on the global routes and on
# the extracted routes
set cts_hold_margin 10
set route_hold_margin 20
set routed_hold_margin 10
set routed_hold_goal 8.0
set stitch_hold_margin 12.0
