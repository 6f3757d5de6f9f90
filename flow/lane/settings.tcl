# platform
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set lane_macro fakeregfile_128x64
set pool_macro fakeram7_128x64

# outline
# Each arrangement of the top gives the block its own die, in multiples of
# two sites and two rows.
set arrangement [expr {[info exists ::env(LANE_ARRANGEMENT)] ? $::env(LANE_ARRANGEMENT) : "facing"}]
set dies {facing {41.904 74.520} columns {21.600 136.080}}
if {![dict exists $dies $arrangement]} {
    error "unknown lane arrangement '$arrangement', not one of [dict keys $dies]"
}
lassign [dict get $dies $arrangement] die_width die_height
set core_margin_x 0.540
set core_margin_y 0.540
set pin_table flow/lane/pins_$arrangement.csv

# macro pair
set macro_halo_x 1.5
set macro_halo_y 1.08
set macro_track_pitch 0.048
set macro_track_offset 0.012
# the pin centres of an upright macro stand this far above a multiple of the track pitch from its origin
set macro_pin_offset 0.060
set track_gap 0.024

# routing
set signal_layers M2-M6
set top_signal_layer M6
set clock_layers M4-M6
set supply_pin_layer M7
set pin_access_macros [list $lane_macro]

# placement
# The refined placement after the chains runs at the netlist's uniform
# density in the die, to which the placer raises any lower setting. The
# first placement stays at 0.90: started at 0.94, the lane left the timing
# repair's hold buffers no room (DPL-0036).
set place_density 0.90
set place_density_incremental 0.94
set scan_chains flow/scan_chains.tcl
set hold_buffer BUFx2_ASAP7_75t_R
set scan_flop_pattern {DFFHQNx([123])_ASAP7_75t_(R|L|SL)}
set scan_flop_master {SDFHx%s_ASAP7_75t_%s}
set scan_clocks {clk}
set scan_chain_counts {2}
set scan_band 6.0
set sync_first_stage {^(.*_sync)\.first_stage\$}

# clock tree
# Sign-off holds every clock pin to 60 ps of slew at the typical corner, and
# the release's leaves of 32 registers held to 84 ps at the slow corner met it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_skew 25
set sink_slew 84
set leaf_size 32
set gate_reach 8.0
set leaf_reach 40.0

# hold margin kept inside the block over what the top needs, since hold
# inside a hardened block read 4 to 6 ps worse flat than alone
set block_hold_margin 6

# hold margins of the repairs after the tree, on global routes and on the
# extracted routes, with the block's own margin on top of the release's
set cts_hold_margin [expr {10 + $block_hold_margin}]
set route_hold_margin [expr {10 + $block_hold_margin}]
set routed_hold_margin [expr {10 + $block_hold_margin}]
set routed_hold_goal [expr {8 + $block_hold_margin}]
set stitch_hold_margin [expr {12.0 + $block_hold_margin}]
