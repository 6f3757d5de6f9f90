source flow/settings.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/pins.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set arrangement $::env(TOP_ARRANGEMENT)

# scan flops before the grid, as in the released flow
source flow/scan.tcl
read_sdc $::env(FLOW_SDC)

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

set left $core_margin
set bottom $core_margin
set right [expr {$left + $core_width}]
set top [expr {$bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$right + $core_margin}] [expr {$top + $core_margin}]] \
    -core_area [list $left $bottom $right $top]
source $platform/make_tracks.tcl

# lane blocks
set lanes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_block} continue
    if {![regexp $lane_pattern [plain_name $inst] -> lane]} {
        error "block [plain_name $inst] matches no lane"
    }
    dict set lanes $lane $inst
}
if {[dict size $lanes] != 8} {
    error "found [dict size $lanes] lane blocks"
}
set master [$db findMaster $lane_block]
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]

# sides of the block that carry signal pins, once turned
proc pin_sides {master orient} {
    set turns [dict get {R0 {} MY {east west west east} MX {north south south north}
                         R180 {east west west east north south south north}} $orient]
    set sides {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set side [expr {[$box xMin] <= 0 ? "west" : [$box xMax] >= [$master getWidth] ? "east" :
                        [$box yMin] <= 0 ? "south" : "north"}]
        lappend sides [expr {[dict exists $turns $side] ? [dict get $turns $side] : $side}]
    }
    return [lsort -unique $sides]
}

# An x at or beyond the given one, outward from the strip the row starts
# at, that puts the block's M5 pins on the M5 tracks in this orientation.
set pin_offset ""
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {$pin_offset eq "" && [[$box getTechLayer] getName] eq "M5"} {
                set pin_offset [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
}
proc align {x orient outward} {
    set centre [expr {$orient in {R0 MX} ? $::pin_offset : $::block_width - $::pin_offset}]
    set steps [expr {($x + $centre - 0.012) / 0.048}]
    set steps [expr {$outward ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * 0.048 + 0.012 - $centre}]
}

# Each row of blocks is laid from the west strip eastward and from the east
# strip westward, and the pool column takes what lies between. Two
# neighbours stand a gap apart where either has pins on the edge between
# them, so that those pins can be reached from the channel.
# The block's pins stand on the M4 track grid only where its origin lies on a
# multiple of the M4 pitch, so the rows keep to such a multiple inside the core.
set track 0.048
set north_y [expr {floor(($top - $block_height) / $track + 1e-9) * $track}]
set south_y [expr {ceil($bottom / $track - 1e-9) * $track}]
if {$arrangement eq "facing"} {
    set rows [list [list 0 1] [list 2 3] [list 4 5] [list 6 7]]
    set orients [dict create 0 R0 1 R0 2 MY 3 MY 4 MX 5 MX 6 R180 7 R180]
    set row_y [dict create 0 $north_y 1 $north_y 2 $south_y 3 $south_y]
} else {
    set rows [list [list 0 1 2 3] [list 4 5 6 7]]
    set orients [dict create]
    foreach lane {0 1 2 3 4 5 6 7} {
        dict set orients $lane [lindex $columns_orients [expr {$lane % 2}]]
    }
    set row_y [dict create 0 $north_y 1 $north_y]
}
set west_edge [expr {$left + $west_strip}]
set east_edge [expr {$right - $east_strip}]
set pool_west $west_edge
set pool_east $east_edge
set gaps 0
foreach row $rows index [lsort -integer [dict keys $row_y]] {
    set y [dict get $row_y $index]
    set from_west [expr {$index % 2 == 0}]
    set order [expr {$from_west ? $row : [lreverse $row]}]
    set x [expr {$from_west ? $west_edge : $east_edge}]
    set previous ""
    foreach lane $order {
        set orient [dict get $orients $lane]
        set sides [pin_sides $master $orient]
        if {$previous ne ""} {
            set facing_side [expr {$from_west ? "west" : "east"}]
            set previous_side [expr {$from_west ? "east" : "west"}]
            if {$facing_side in $sides || $previous_side in [pin_sides $master [dict get $orients $previous]]} {
                set x [expr {$from_west ? $x + $lane_gap : $x - $lane_gap}]
                incr gaps
            }
        }
        set place_x [align [expr {$from_west ? $x : $x - $block_width}] $orient $from_west]
        place_macro -macro_name [[dict get $lanes $lane] getName] -location [list $place_x $y] -orientation $orient
        set box [[dict get $lanes $lane] getBBox]
        if {$from_west} {
            set x [microns [$box xMax]]
            set pool_west [expr {max($pool_west, $x)}]
        } else {
            set x [microns [$box xMin]]
            set pool_east [expr {min($pool_east, $x)}]
        }
        set previous $lane
    }
}

# pool macros
set pool [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pool_macro} continue
    $inst getName
}]] { $block findInst $name }]
if {[llength $pool] != 4} {
    error "found [llength $pool] pool macros"
}
set pool_master [$db findMaster $pool_macro]
set pool_width [microns [$pool_master getWidth]]
set pool_height [microns [$pool_master getHeight]]
set x [snap [expr {$pool_east - $macro_halo_x - $pool_width}] $site_width]
if {$arrangement eq "facing"} {
    # A stack in the middle of the pool column closed the channel to M2 and
    # M4 and overflowed the global route at its west edge. The four macros
    # stand instead against the east side of the pool column, one above and
    # one below each row of blocks' command pins, and face west to the
    # sequencers, so the channel stays open.
    set channel_bottom [expr {$south_y + $block_height}]
    set levels [list $north_y [expr {floor(($top - $pool_height) / $track) * $track}] \
                    [expr {floor(($channel_bottom - $pool_height) / $track) * $track}] $south_y]
    foreach inst $pool y $levels {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    }
} else {
    # In columns the four stand in one stack against the west side of the
    # pool column, centred on the core, with every second one flipped and
    # 2.5 tracks apart, so that every pin lies on the M4 track grid.
    set stack [expr {4 * $pool_height + 3 * $pool_gap}]
    set base [expr {ceil((($bottom + $top) / 2 + $stack / 2 - $pool_height) / $track) * $track}]
    set x [snap [expr {$pool_west + $macro_halo_x}] $site_width]
    foreach inst $pool level {0 1 2 3} {
        set y [expr {$base - $level * ($pool_height + $pool_gap)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex {MY R180} [expr {$level % 2}]]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %s %s at %.3f %.3f %.3f %.3f" [plain_name $inst] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
puts [format "floorplan: %s, west strip %.2f um, %d gaps of %.3f um, pool column %.2f to %.2f um, east strip %.2f um" \
    $arrangement $west_strip $gaps $lane_gap $pool_west $pool_east $east_strip]

# pins, from the pin table
if {[info exists ::env(TOP_PIN_TABLE)]} {
    set pin_table $::env(TOP_PIN_TABLE)
}
place_table_pins $pin_table

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/top/power.tcl

# starting utilization over the top's own free rows
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $lane_block} continue
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set free [expr {$core_width * $core_height - 8 * $block_width * $block_height}]
puts [format "floorplan: top cells, taps and pool macros %.0f um2 in %.0f um2 beside the lanes (%.1f%%)" \
    $placed_area $free [expr {100 * $placed_area / $free}]]

write_db $::env(FLOW_OUT)/$::env(FLOW_TOP).odb
write_def $::env(FLOW_OUT)/$::env(FLOW_TOP).def
