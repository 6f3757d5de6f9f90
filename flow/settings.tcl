# platform
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# floorplan
set utilization 0.62
set aspect_ratio 1.35
# outline fixed at RTL freeze, from the frozen synthesis at 62%
set frozen_core {185.004 139.320}
set core_margin 1.08
set macro_halo_x 1.5
set macro_halo_y 1.08
set macro_track_pitch 0.048
set lane_macro fakeregfile_128x64
set pool_macro fakeram7_128x64
# the pool macros face the pool logic between their two columns, or east from one
set pool_pin_side inward
set lane_pattern {lane[^.\[]*\[([0-9]+)\]}

# Every lane pair stands against this edge, which leaves the other half of
# the core free of macros for the buses that cross the die east to west. A list
# of two edges alternates them from column to column.
set pair_edges north

# Lane regions are sized from their own logic at lane_utilization, with room
# for hold buffers on every macro input. The west strip and the pool column
# share the rest of the width in proportion to their logic at
# region_utilization. The lanes take the higher density because their
# columns ended near 60% while the pool column, which holds the sequencers,
# the port buffers and most repair cells, ended above 90%. The second H of
# the level table added about 10% to each lane, and at 73% the pool column
# stays wide enough for its macros to stand in two facing stacks.
set region_utilization 0.62
set lane_utilization 0.73
set hold_buffers_per_input 5
set hold_buffer BUFx2_ASAP7_75t_R
set pool_units {u_shadow u_merge}
# shorter rows beside a macro get no taps
set strip_least 16.0

# pins by edge, as shares of the edge
set pins_west {rpl_*}
set pins_north_west {ord_*}
set pins_east {fill_*}
set pins_south_west {ahb_*}
set pins_south_middle {clk_* rst_* scan_*}
set south_middle {0.42 0.62}
# each pin's layer and shape, from the release 1.1 abstract
set pin_table flow/pin_table.csv

# routing
set top_signal_layer M7
set signal_layers M2-M7
# the clock trunk keeps to the upper signal layers
set clock_layers M5-M7
set supply_pin_layer M9

# placement
set place_density 0.68
set place_density_incremental 0.68
# The level table raised the placed utilization in the frozen outline from
# 64% to about 74%, the second H to about 79% and the lane's taller outline
# to about 81%, so the floorplan check's ceiling sits just above that, to
# show any further growth.
set place_utilization_limit 0.82
set scan_flop_pattern {DFFHQNx([123])_ASAP7_75t_(R|L|SL)}
set scan_flop_master {SDFHx%s_ASAP7_75t_%s}
set scan_clocks {clk_core clk_fabric}
set scan_chain_counts {16 1}
set scan_band 10.0
set sync_first_stage {^(.*_sync)\.first_stage\$}

# clock tree
# The leaves that the tree builder makes reach at most about 72 um from their
# buffers. A register further than this from the buffer that clocks it was
# moved after it was hung on its leaf, and the timing repair stage moves it
# back beside that buffer (flow/timing_eco.tcl).
set leaf_reach 80.0
