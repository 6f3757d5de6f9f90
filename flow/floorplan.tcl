source flow/settings.tcl
source flow/views.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The scan flops go in before the outline is sized, so that the starting
# utilization counts the cells that will be placed.
source flow/scan.tcl
# the constraints name registers that the swap rebuilds
read_sdc $::env(FLOW_SDC)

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
set lane_count [dict size $lanes]

# The fill port registers and the inverters behind them stand in a strip on
# the east edge, apart from the merge that feeds them.
set edge_cells [dict create]
foreach name [port_names $pins_east] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set edge_cells [$inst getName] 1
        if {![$iterm isOutputSignal] || [llength [$inst getITerms]] > 4} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach driver [[$input getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    dict set edge_cells [[$driver getInst] getName] 1
                }
            }
        }
    }
}

# netlist area by where it is placed: lanes, pool column, east strip and west strip
set cell_area 0.0
set macro_area 0.0
set pool_area 0.0
set edge_area 0.0
set lane_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [plain_name $inst]
    if {[dict exists $edge_cells [$inst getName]]} {
        set edge_area [expr {$edge_area + $area}]
        continue
    }
    foreach unit $pool_units {
        if {[string first $unit. $name] == 0} {
            set pool_area [expr {$pool_area + $area}]
        }
    }
    dict for {lane prefix} $prefixes {
        if {[string first $prefix $name] == 0} {
            set sum [expr {[dict exists $lane_area $lane] ? [dict get $lane_area $lane] : 0.0}]
            dict set lane_area $lane [expr {$sum + $area}]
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
set core_height [snap $core_height [expr {2 * $row_height}]]

# The macros' M4 pins are on the M4 track grid only where the core top is, so
# that macros stacked against it line up with the tracks. The width follows
# the height, so the area stays at the starting utilization.
while {abs(fmod($core_margin + $core_height + $macro_track_pitch / 2, $macro_track_pitch) - $macro_track_pitch / 2) > 1e-6} {
    set core_height [expr {$core_height + 2 * $row_height}]
}
set core_width [snap [expr {$core_area / $core_height}] [expr {2 * $site_width}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area [expr {$taps * $tap_area}] $core_width $core_height]

# From RTL freeze the outline is the one derived from the frozen synthesis,
# whatever later netlists give.
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
    puts [format "floorplan: frozen core %.3f x %.3f um" $core_width $core_height]
}

# lane column width
# A lane's region is its column less its pair and their halo. It holds the
# lane's logic and room for hold buffers on the macro inputs at the lane
# density.
set lane_master [$db findMaster $lane_macro]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set stack [expr {2 * $lane_height + $macro_halo_y}]
set pair_width [expr {$lane_width + 2 * $macro_halo_x}]
set inputs 0
foreach mterm [$lane_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
    }
}
set hold_room [expr {2 * $inputs * $hold_buffers_per_input * [master_area [$db findMaster $hold_buffer]]}]
set largest [tcl::mathfunc::max {*}[dict values $lane_area]]
set region_area [expr {($largest + $hold_room) / $lane_utilization}]
# the logic beside a pair faces the next lane's logic, and the two rows must take taps
set column_width [snap [expr {max(($region_area + $pair_width * $stack) / $core_height,
                                  $pair_width + $strip_least / 2)}] $site_width]
set beside [expr {$column_width - $pair_width}]
puts [format "floorplan: largest lane %.0f um2, hold room %.0f um2, lane column %.2f um, %.2f um beside the pair" \
    $largest $hold_room $column_width $beside]

# Columns from the pool outward alternate the side of their pair, so that
# pairs stand back to back and the logic beside them face to face. The pairs
# next to the pool stand back to back with the pool macros. The odd lane goes
# west, nearer dispatch.
set east_count [expr {$lane_count / 2}]
set west_count [expr {$lane_count - $east_count}]
set outer_faces_edge [expr {$east_count % 2}]

# east strip below the outer pair, for the fill port registers
set east_strip [snap [expr {$edge_area / $region_utilization / ($core_height - $stack)}] $site_width]
if {$outer_faces_edge} {
    set east_strip [snap [expr {max($east_strip, $strip_least - $beside)}] $site_width]
}

# The west strip and the pool column share what is left in proportion to
# their own logic, the pool macros and their halo counted in the pool column.
set pool_master [$db findMaster $pool_macro]
set pool_width [microns [$pool_master getWidth]]
set pool_height [microns [$pool_master getHeight]]
set lane_total [tcl::mathop::+ {*}[dict values $lane_area]]
set west_need [expr {($cell_area - $lane_total - $pool_area - $edge_area) / $region_utilization}]
set pool_need [expr {$pool_area / $region_utilization
                     + 4 * ($pool_width + 2 * $macro_halo_x) * ($pool_height + $macro_halo_y)}]
set rest [expr {$core_width - $lane_count * $column_width - $east_strip}]
set west_strip [snap [expr {max($strip_least, $rest * $west_need / ($west_need + $pool_need))}] $site_width]
set pool_column [expr {$rest - $west_strip}]

# The pool macros stand in two columns of two with their pins facing each
# other across the pool logic. Where the lanes leave too narrow a pool column
# for that, the four stack in one column with their pins facing east.
set pool_channel [expr {$pool_column - 2 * ($pool_width + 2 * $macro_halo_x)}]
set pool_stacks 2
if {$pool_channel < $strip_least} {
    set pool_channel [expr {$pool_column - $pool_width - 2 * $macro_halo_x}]
    set pool_stacks 1
}
if {$pool_channel < $strip_least || 4 / $pool_stacks * $pool_height > $core_height - $strip_least} {
    error [format "the lanes leave a pool column of %.2f um, too narrow for the pool macros and their logic" $pool_column]
}
puts [format "floorplan: west strip %.2f um, pool column %.2f um, %.2f um beside %d stacks of pool macros, east strip %.2f um" \
    $west_strip $pool_column $pool_channel $pool_stacks $east_strip]
puts [format "floorplan: west logic %.0f um2, pool logic %.0f um2, edge registers %.0f um2" \
    [expr {$west_need * $region_utilization}] $pool_area $edge_area]

set left $core_margin
set bottom $core_margin
set right [expr {$left + $core_width}]
set top [expr {$bottom + $core_height}]
set pool_west [expr {$left + $west_strip + $west_count * $column_width}]
set pool_east [expr {$pool_west + $pool_column}]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$right + $core_margin}] [expr {$top + $core_margin}]] \
    -core_area [list $left $bottom $right $top]
source $platform/make_tracks.tcl

# lane macros
# The upper macro of a pair keeps its read data at the bottom and the lower one
# is flipped, so both read-data groups meet at the seam where the select sits.
# A flipped macro has its M4 pins half a track off those of an upright one, so
# the lower macro sits one track gap below the upper one.
set track_gap 0.024
set regions [dict create]
set column 0
foreach lane [lsort -integer [dict keys $lanes]] {
    set macros [lmap name [lsort -dictionary [lmap inst [dict get $lanes $lane] { $inst getName }]] {
        $block findInst $name
    }]
    if {$column < $west_count} {
        set west [expr {$left + $west_strip + $column * $column_width}]
        set east [expr {$west + $column_width}]
        set pair_east [expr {($west_count - 1 - $column) % 2 == 0}]
    } else {
        set west [expr {$pool_east + ($column - $west_count) * $column_width}]
        set east [expr {$column == $lane_count - 1 ? $right : $west + $column_width}]
        set pair_east [expr {($column - $west_count) % 2 == 1}]
    }
    set edge [lindex $pair_edges [expr {$column % [llength $pair_edges]}]]
    incr column

    # the pins face the logic beside the pair
    if {$pair_east} {
        set x [expr {$east - $lane_width - ($east < $right - 1e-6 ? $macro_halo_x : 0)}]
        set orients {R0 MX}
        set logic [list $west [expr {$x - $macro_halo_x}]]
    } else {
        set x [expr {$west + $macro_halo_x}]
        set orients {MY R180}
        set logic [list [expr {$x + $lane_width + $macro_halo_x}] [expr {$east < $right - 1e-6 ? $east : $right - $east_strip}]]
    }
    set below_east [expr {$east < $right - 1e-6 ? $east : $right - $east_strip}]
    if {$edge eq "north"} {
        set upper [expr {$top - $lane_height}]
        set boxes [list [list [lindex $logic 0] [expr {$top - $stack}] [lindex $logic 1] $top] \
                        [list $west $bottom $below_east [expr {$top - $stack}]]]
    } else {
        set upper [expr {$bottom + $lane_height + $track_gap}]
        set boxes [list [list [lindex $logic 0] $bottom [lindex $logic 1] [expr {$bottom + $stack}]] \
                        [list $west [expr {$bottom + $stack}] $below_east $top]]
    }
    place_macro -macro_name [[lindex $macros 0] getName] -location [list $x $upper] -orientation [lindex $orients 0]
    place_macro -macro_name [[lindex $macros 1] getName] -location [list $x [expr {$upper - $lane_height - $track_gap}]] \
        -orientation [lindex $orients 1]
    dict set regions $lane $boxes
}

# pool macros, against the same edge as the first lane pair
# Every second macro of a stack is flipped, so that the pins of each pair
# stand on the M4 grid, as in the lane pairs. The pool macro obstructs all of
# M4 to its edge, and wide M4 needs 72 nm to wide M4, so a stack's macros
# stand two and a half tracks apart.
set pool_gap [expr {$track_gap + 2 * $macro_track_pitch}]
set pool [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pool_macro} continue
    $inst getName
}]] { $block findInst $name }]
if {[llength $pool] != 4} {
    error "found [llength $pool] pool macros"
}
set edge [lindex $pair_edges 0]
set depth [expr {4 / $pool_stacks}]
foreach inst $pool {
    set index [lsearch -exact $pool $inst]
    set level [expr {$index % $depth}]
    if {$index < $depth} {
        set x [expr {$pool_west + $macro_halo_x}]
        set orients {MY R180}
    } else {
        set x [expr {$pool_east - $macro_halo_x - $pool_width}]
        set orients {R0 MX}
    }
    if {$edge eq "north"} {
        set y [expr {$top - ($level + 1) * $pool_height - $level * $pool_gap}]
        set orient [lindex $orients [expr {$level % 2}]]
    } else {
        set y [expr {$bottom + $level * ($pool_height + $pool_gap)}]
        set orient [lindex $orients [expr {($level + 1) % 2}]]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %s %s at %.3f %.3f %.3f %.3f" [plain_name $inst] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

# lane regions
dict for {lane boxes} $regions {
    set region [odb::dbRegion_create $block lane_$lane]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    }
    set group [odb::dbGroup_create $region lane_$lane]
    set prefix [dict get $prefixes $lane]
    set members 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [plain_name $inst]] != 0 || [[$inst getMaster] isBlock]} continue
        $group addInst $inst
        incr members
    }
    set area [tcl::mathop::+ {*}[lmap box $boxes {
        expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}
    }]]
    puts [format "region lane_%s: %d cells under %s, %.0f um2 in %.0f um2 (%.0f%%)" $lane $members $prefix \
        [dict get $lane_area $lane] $area [expr {100 * [dict get $lane_area $lane] / $area}]]
}

# pins
# Every port stands where the release 1.1 abstract has it, so that a chip
# built on that abstract can take later releases unchanged. A port that the
# table lacks stops the floorplan, because it would change the abstract.
set pin_boxes [dict create]
set file [open $pin_table]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match #* $line] || [string match port,* $line]} continue
    lassign [split $line ,] name layer edge x0 y0 x1 y1
    dict set pin_boxes $name [list $layer $edge $x0 $y0 $x1 $y1]
}
close $file
set ports {}
set unknown {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
    if {![dict exists $pin_boxes [$bterm getName]]} {
        lappend unknown [$bterm getName]
    }
}
set absent [lmap name [dict keys $pin_boxes] { if {$name in $ports} continue; set name }]
if {[llength $unknown] || [llength $absent]} {
    error "pin table $pin_table lacks [llength $unknown] ports ([lrange $unknown 0 9]),\
and [llength $absent] of its ports are not in the netlist ([lrange $absent 0 9])"
}
dict for {name box} $pin_boxes {
    lassign $box layer edge x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# every pin on its edge of this die and as the table has it, to one database unit
set die [$block getDieArea]
set moved {}
dict for {name box} $pin_boxes {
    lassign $box layer edge x0 y0 x1 y1
    set shapes {}
    foreach bpin [[$block findBTerm $name] getBPins] {
        lappend shapes {*}[$bpin getBoxes]
    }
    if {[llength $shapes] != 1} {
        lappend moved $name
        continue
    }
    set shape [lindex $shapes 0]
    set offset [tcl::mathfunc::max {*}[lmap side {xMin yMin xMax yMax} value [list $x0 $y0 $x1 $y1] {
        expr {abs([$shape $side] - [ord::microns_to_dbu $value])}
    }]]
    set flush [dict get {west xMin east xMax south yMin north yMax} $edge]
    if {[[$shape getTechLayer] getName] ne $layer || $offset > 1 || [$shape $flush] != [$die $flush]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "[llength $moved] pins are not where the pin table puts them: [lrange $moved 0 9]"
}
puts "floorplan: [dict size $pin_boxes] pins placed from $pin_table"

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/power.tcl

# starting utilization as placed: cells, taps and macros over the core
set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
puts [format "floorplan: starting utilization %.2f%% of %.1f um2" \
    [expr {100 * $placed_area / ($core_width * $core_height)}] [expr {$core_width * $core_height}]]

write_db $::env(FLOW_OUT)/$::env(FLOW_TOP).odb
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
