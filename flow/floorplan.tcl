source flow/settings.tcl
source flow/views.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# names as written in the RTL, without the escapes of the netlist
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# lanes, found by their macro pairs
set lanes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_macro} continue
    if {![regexp $lane_pattern [plain_name $inst] -> lane]} {
        error "lane macro [plain_name $inst] matches no lane"
    }
    dict lappend lanes $lane $inst
}
set prefixes [dict create]
dict for {lane macros} $lanes {
    if {[llength $macros] != 2} {
        error "lane $lane has [llength $macros] macros"
    }
    set name [plain_name [lindex $macros 0]]
    regexp -indices $lane_pattern $name match
    dict set prefixes $lane [string range $name 0 [string first . $name [lindex $match 1]]]
}

# netlist area, each plain flop counted at the size of the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
set pool_area 0.0
set lane_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp "^$scan_flop_pattern\$" [$master getName] -> drive vt]} {
        set master [$db findMaster [format $scan_flop_master $drive $vt]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    foreach unit $pool_units {
        if {[string first $unit. [plain_name $inst]] == 0} {
            set pool_area [expr {$pool_area + [master_area $master]}]
        }
    }
    dict for {lane prefix} $prefixes {
        if {[string first $prefix [plain_name $inst]] == 0} {
            set sum [expr {[dict exists $lane_area $lane] ? [dict get $lane_area $lane] : 0.0}]
            dict set lane_area $lane [expr {$sum + [master_area $master]}]
            break
        }
    }
}

# outline at the starting utilization, taps included
set tap_area [master_area [$db findMaster $tap_master]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
    set core_width [expr {sqrt($core_area * $aspect_ratio)}]
    set core_height [expr {$core_width / $aspect_ratio}]
    set taps [expr {ceil($core_height / $row_height) * (ceil($core_width / $tap_distance) + 2)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set core_width [snap $core_width [expr {2 * $site_width}]]
set core_height [snap $core_height [expr {2 * $row_height}]]

# The macros' M4 pins are on the M4 track grid only where the core top is, so
# that macros stacked against it line up with the tracks.
while {abs(fmod($core_margin + $core_height + $macro_track_pitch / 2, $macro_track_pitch) - $macro_track_pitch / 2) > 1e-6} {
    set core_height [expr {$core_height + 2 * $row_height}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area [expr {$taps * $tap_area}] $core_width $core_height]

# each lane's pair stacks against its core edge, with a channel left between the two halves
set lane_master [$db findMaster $lane_macro]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set stack [expr {2 * $lane_height + $macro_halo_y}]
set channel [expr {$core_height - 2 * $stack}]
if {$channel < $channel_least} {
    error "core height $core_height um leaves a channel of $channel um between the lane macro stacks"
}

# Lane column width from the largest lane and the hold buffers on its macro
# inputs. A lane's region is the logic column beside its pair, as tall as the
# pair, so the channel between the north and south pairs stays open to the
# shared logic and to the buses that cross the macro columns.
set inputs 0
foreach mterm [$lane_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
    }
}
set hold_room [expr {2 * $inputs * $hold_buffers_per_input * [master_area [$db findMaster $hold_buffer]]}]
set largest [tcl::mathfunc::max {*}[dict values $lane_area]]
set region_area [expr {($largest + $hold_room) / $region_utilization}]
set pair_width [expr {$lane_width + 2 * $macro_halo_x}]
set logic_width [expr {$region_area / $stack}]
set column_width [snap [expr {$logic_width + $pair_width}] $site_width]
puts [format "floorplan: largest lane %.0f um2, hold room %.0f um2, lane column %.2f um" \
    $largest $hold_room $column_width]

# Lanes stand in columns, the first half of the lanes against the north edge
# and the rest against the south edge, and the columns split round the pool
# with the odd one to the west, nearer dispatch.
set column_count [expr {([dict size $lanes] + 1) / 2}]
set west_columns [expr {($column_count + 1) / 2}]

# The west strip and the pool column share what the lanes leave, in
# proportion to their own logic, the pool macros counted in the pool column.
# The eastern lanes' macros stand against the east edge, and the fill output
# registers sit in the channel beside them.
set pool_master [$db findMaster $pool_macro]
set lane_total [tcl::mathop::+ {*}[dict values $lane_area]]
set west_need [expr {($cell_area - $lane_total - $pool_area) / $region_utilization}]
set pool_need [expr {$pool_area / $region_utilization + 4 * [master_area $pool_master]}]
set rest [expr {$core_width - $column_count * $column_width}]
set west_strip [snap [expr {max($strip_least, $rest * $west_need / ($west_need + $pool_need))}] $site_width]
set pool_width [expr {$rest - $west_strip}]
if {$pool_width < [microns [$pool_master getWidth]] + 4 * $macro_halo_x} {
    error "the lanes leave no room for the pool column"
}

set left $core_margin
set bottom $core_margin
set right [expr {$left + $core_width}]
set top [expr {$bottom + $core_height}]
set pool_west [expr {$left + $west_strip + $west_columns * $column_width}]
set pool_east [expr {$pool_west + $pool_width}]
set columns {}
for {set column 0} {$column < $column_count} {incr column} {
    set west [expr {$column < $west_columns ? $left + $west_strip + $column * $column_width
                    : $pool_east + ($column - $west_columns) * $column_width}]
    lappend columns [list $west [expr {$west + $column_width}]]
}
puts [format "floorplan: west strip %.2f um, pool column %.2f um, west logic %.0f um2, pool logic %.0f um2" \
    $west_strip $pool_width [expr {$west_need * $region_utilization}] $pool_area]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$right + $core_margin}] [expr {$top + $core_margin}]] \
    -core_area [list $left $bottom $right $top]
source $platform/make_tracks.tcl

# lane macros
# The upper macro of a pair keeps its read data at the bottom and the lower one
# is flipped, so both read-data groups meet at the seam where the select sits.
# Western lanes face their pins east and eastern lanes west, so every pin faces
# the lane's own logic. A flipped macro has its M4 pins half a track off those
# of an upright one, so the lower macro sits one track gap below the upper one.
set track_gap 0.024
set regions [dict create]
dict for {lane macros} $lanes {
    set macros [lmap name [lsort -dictionary [lmap inst $macros { $inst getName }]] { $block findInst $name }]
    lassign [lindex $columns [expr {$lane % $column_count}]] west east
    if {$east <= $pool_west} {
        set x [expr {$west + $macro_halo_x}]
        set orients {MY R180}
        set logic [list [expr {$x + $lane_width + $macro_halo_x}] $east]
    } else {
        set x [expr {$east - $lane_width - ($east < $right - 1e-6 ? $macro_halo_x : 0)}]
        set orients {R0 MX}
        set logic [list $west [expr {$x - $macro_halo_x}]]
    }
    if {$lane < $column_count} {
        set upper [expr {$top - $lane_height}]
        set column [list [lindex $logic 0] [expr {$top - $stack}] [lindex $logic 1] $top]
    } else {
        set upper [expr {$bottom + $lane_height + $track_gap}]
        set column [list [lindex $logic 0] $bottom [lindex $logic 1] [expr {$bottom + $stack}]]
    }
    place_macro -macro_name [[lindex $macros 0] getName] -location [list $x $upper] -orientation [lindex $orients 0]
    place_macro -macro_name [[lindex $macros 1] getName] -location [list $x [expr {$upper - $lane_height - $track_gap}]] \
        -orientation [lindex $orients 1]
    dict set regions $lane $column
}

# pool macros, banks 0 and 1 against the north edge and 2 and 3 against the south edge
set pool [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pool_macro} continue
    $inst getName
}]] { $block findInst $name }]
if {[llength $pool] != 4} {
    error "found [llength $pool] pool macros"
}
set master [$db findMaster $pool_macro]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set x [expr {($pool_west + $pool_east - $width) / 2}]
set orients [expr {$pool_pin_side eq "east" ? {MY R180} : {R0 MX}}]
place_macro -macro_name [[lindex $pool 0] getName] -location [list $x [expr {$top - $height}]] \
    -orientation [lindex $orients 0]
place_macro -macro_name [[lindex $pool 1] getName] -location [list $x [expr {$top - 2 * $height - $track_gap}]] \
    -orientation [lindex $orients 1]
place_macro -macro_name [[lindex $pool 2] getName] -location [list $x [expr {$bottom + $height + $track_gap}]] \
    -orientation [lindex $orients 0]
place_macro -macro_name [[lindex $pool 3] getName] -location [list $x $bottom] -orientation [lindex $orients 1]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %s %s at %.3f %.3f %.3f %.3f" [plain_name $inst] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

# lane regions
dict for {lane box} $regions {
    set region [odb::dbRegion_create $block lane_$lane]
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region lane_$lane]
    set prefix [dict get $prefixes $lane]
    set members 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [plain_name $inst]] != 0 || [[$inst getMaster] isBlock]} continue
        $group addInst $inst
        incr members
    }
    puts [format "region lane_%s: %d cells under %s, %.0f um2" $lane $members $prefix [dict get $lane_area $lane]]
}

# pins
proc port_names {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set die_width [expr {$right + $core_margin}]
set south_from [expr {$die_width * [lindex $south_middle 0]}]
set south_to [expr {$die_width * [lindex $south_middle 1]}]
set_io_pin_constraint -region left:* -pin_names [port_names $pins_west]
# The fill bus reaches the east edge through the channel between the macro
# stacks, since over a macro only M6 runs east to west.
set channel_bottom [expr {$bottom + $stack}]
set channel_top [expr {$top - $stack}]
set_io_pin_constraint -region right:$channel_bottom-$channel_top -pin_names [port_names $pins_east]
set_io_pin_constraint -region top:0-[expr {$die_width / 2}] -pin_names [port_names $pins_north_west]
set_io_pin_constraint -region bottom:0-$south_from -pin_names [port_names $pins_south_west]
set_io_pin_constraint -region bottom:$south_from-$south_to -pin_names [port_names $pins_south_middle]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/power.tcl

write_db $::env(FLOW_OUT)/$::env(FLOW_TOP).odb
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
