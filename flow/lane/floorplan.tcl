source flow/lane/settings.tcl
source flow/views.tcl
source flow/pins.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/scan.tcl
# the constraints name registers that the swap rebuilds
read_sdc $::env(FLOW_SDC)

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# outline
set left $core_margin_x
set bottom $core_margin_y
set right [expr {$die_width - $core_margin_x}]
set top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $left $bottom $right $top]
source $platform/make_tracks.tcl
puts [format "floorplan: %s arrangement, die %.3f x %.3f um, core %.3f x %.3f um" $arrangement \
    $die_width $die_height [expr {$right - $left}] [expr {$top - $bottom}]]

# macro pair
# The pair stands against the west and north core edges with its pins facing
# east, toward the logic and the command pins. The upper macro keeps its read
# data at the bottom and the lower one is flipped, so both read-data groups
# meet at the seam where the select sits. The upper macro sits where its M4
# pins fall on the M4 tracks, and the flipped one a track gap below it, which
# puts its pins on the tracks too.
set macros [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_macro} continue
    $inst getName
}]]
if {[llength $macros] != 2} {
    error "found [llength $macros] level macros, expected two"
}
set master [$db findMaster $lane_macro]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set steps [expr {floor(($top - $macro_height + $macro_pin_offset - $macro_track_offset) / $macro_track_pitch + 1e-9)}]
set upper [expr {$steps * $macro_track_pitch - $macro_pin_offset + $macro_track_offset}]
set lower [expr {$upper - $macro_height - $track_gap}]
if {$lower < $bottom} {
    error [format "the macro pair needs %.3f um, the core is %.3f um high" [expr {$top - $lower}] [expr {$top - $bottom}]]
}
place_macro -macro_name [lindex $macros 0] -location [list $left $upper] -orientation MY
place_macro -macro_name [lindex $macros 1] -location [list $left $lower] -orientation R180
foreach name $macros {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f %.3f %.3f" $name [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# pins, from the committed table of this arrangement
place_table_pins $pin_table

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/lane/power.tcl

# starting utilization: cells, taps and macros over the core
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($right - $left) * ($top - $bottom)}]
puts [format "floorplan: starting utilization %.2f%% of %.1f um2" [expr {100 * $placed_area / $core_area}] $core_area]

write_db $::env(FLOW_OUT)/$::env(FLOW_TOP).odb
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
