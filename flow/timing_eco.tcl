set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
read_db $::env(FLOW_ROUTE)/$top.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# nets whose pins changed or whose cells moved since note_layout
proc note_layout {} {
    set ::placed [dict create]
    set ::pins [dict create]
    foreach inst [$::block getInsts] {
        dict set ::placed [$inst getName] [$inst getLocation]
    }
    foreach net [$::block getNets] {
        dict set ::pins [$net getName] [llength [$net getITerms]]
    }
}

proc touched_nets {kinds} {
    set touched {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni $kinds} continue
        set name [$net getName]
        if {![dict exists $::pins $name] || [dict get $::pins $name] != [llength [$net getITerms]]} {
            lappend touched $net
        }
    }
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::placed $name] && [dict get $::placed $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in $kinds} {
                lappend touched $net
            }
        }
    }
    return [lsort -unique $touched]
}

# The cells of the clock tree keep their sites while the legalizer makes
# room. A trunk buffer shifted by 0.27 um had its trunk net routed again,
# 85 um longer, and the registers behind it were clocked 32 ps late, which
# missed hold by 24.7 ps.
proc hold_clock_cells {} {
    set ::clock_cells [dict create]
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                dict set ::clock_cells $inst [$inst getPlacementStatus]
                $inst setPlacementStatus LOCKED
                break
            }
        }
    }
}

proc release_clock_cells {} {
    dict for {inst status} $::clock_cells {
        $inst setPlacementStatus $status
    }
}

proc reroute {touched} {
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::out/drc.rpt -bottom_routing_layer M2 -top_routing_layer $::top_signal_layer -verbose 1
    filler_placement $::fillers
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
}

# registers far from their clock leaf
# The tree builder hangs registers on leaves before it moves them to make
# room for its buffers. In the top it left three registers of sequencer 1
# 97 to 130 um from their leaf buffers, and the farthest read 83 ps of clock
# slew at the typical corner against the limit of 60. A register beyond
# leaf_reach is moved beside its leaf buffer and its nets are routed again
# before the extraction, so that the repair below sees its new wires.
set far {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver NULL
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $leaf_reach} {
        lappend far [list $inst $driver $distance]
    }
}
if {[llength $far]} {
    remove_fillers
    note_layout
    global_route -start_incremental
    foreach entry $far {
        lassign $entry inst driver distance
        $inst setLocation {*}[$driver getLocation]
        $inst setPlacementStatus PLACED
        puts [format "clock leaves: %s moved beside %s, %.1f um away" [$inst getName] [$driver getName] $distance]
    }
    hold_clock_cells
    detailed_placement
    release_clock_cells
    # the moved registers' leaves are routed again with their other nets
    set touched [touched_nets SIGNAL]
    foreach entry $far {
        lappend touched [[[lindex $entry 0] findITerm CLK] getNet]
    }
    set touched [lsort -unique $touched]
    puts "clock leaves: [llength $far] registers moved, [llength $touched] nets routed again"
    reroute $touched
} else {
    puts "clock leaves: every register within $leaf_reach um of its clock buffer"
}

# timing on the extracted routes
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use [split [string trim [read [open $platform/dont_use.txt]]] "\n"]
# The nets between the ports and their buffers stay as they are. In the top
# the hold repair had put buffers on three input ports' nets, 70 to 95 um
# from the pin, and their wires broke the 320 ps slew limit. It pads after
# the input buffer instead.
set port_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
        lappend port_nets [[$bterm getNet] getName]
    }
}
set port_nets [lsort -unique $port_nets]
set_dont_touch [get_nets $port_nets]
puts "timing repair: [llength $port_nets] port nets held"

# The last misses are mended on the routed database, and only the nets that
# the repair touched are routed again. The margins cover the wires of the new
# buffers, which the repair only estimates: a path repaired to +4.1 ps on
# estimates read -2.6 ps once routed. Sign-off reads hold 1 to 4 ps below
# this stage, so a round also runs while hold is below routed_hold_goal. A
# second round mends buffers that the legalizer put up to 44 um from where
# the repair wanted them.
set repair_rounds 2
for {set round 1} {$round <= $repair_rounds} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
    write_spef $out/routed_$round.spef
    read_spef $out/routed_$round.spef
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "timing repair: round %d, routed setup %.1f ps, hold %.1f ps" $round $setup $hold]
    with_file $out/routed_paths_$round.txt {
        report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1
        report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1
    }
    if {$setup >= 0 && $hold >= $routed_hold_goal} break

    remove_fillers
    note_layout
    global_route -start_incremental
    repair_timing -setup -hold -setup_margin 10 -hold_margin $routed_hold_margin
    # Hold buffers are weak, and some land on wires too long for the slew
    # limit. The electrical repair that mends them moves hold again, so hold
    # is repaired once more.
    repair_design
    repair_timing -hold -hold_margin $routed_hold_margin
    hold_clock_cells
    detailed_placement
    release_clock_cells
    check_placement -verbose
    # Clock nets keep their wires; the router mends the pins of registers
    # that the legalizer shifted.
    set touched [touched_nets SIGNAL]
    puts "timing repair: round $round, [llength $touched] nets routed again"
    reroute $touched
}

# Scan stitches get more hold margin than the rest, since a buffer on a
# stitch costs no setup at the shift rate. A stitch below the margin with
# setup to spare gets one buffer beside its driver while every other cell
# keeps its site. A buffer that lands more than stitch_reach from its driver
# is taken out again: in the top's packed west strip one landed 69 um away
# and cost a dispatch register 26 ps of setup.
set stitch_margin $stitch_hold_margin
set stitch_setup 100.0
set stitch_reach 3.0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/stitches.spef
read_spef $out/stitches.spef
set stitches {}
foreach pin [get_pins -hierarchical */SI] {
    if {[get_property $pin slack_min] < $stitch_margin && [get_property $pin slack_max] > $stitch_setup} {
        lappend stitches $pin
    }
}
puts [format "scan stitches: %d below %.1f ps of hold, worst hold %.1f ps" [llength $stitches] $stitch_margin [worst_slack -min]]
if {[llength $stitches]} {
    remove_fillers
    note_layout
    global_route -start_incremental
    set buffers {}
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    foreach pin $stitches {
        set iterm [$block findITerm [get_full_name $pin]]
        set driver [$iterm getInst]
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        lassign [$driver getLocation] x y
        set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -buffer_name stitch_hold \
            -net_name stitch_hold -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        lappend buffers [list [$block findInst [get_full_name $buffer]] $x $y $iterm]
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set kept 0
    foreach entry $buffers {
        lassign $entry inst x y iterm
        lassign [$inst getLocation] buffer_x buffer_y
        if {abs($buffer_x - $x) + abs($buffer_y - $y) <= $stitch_reach * $dbu} {
            incr kept
            continue
        }
        set stitch [[$inst findITerm A] getNet]
        set padded [$iterm getNet]
        $iterm disconnect
        $iterm connect $stitch
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $padded
    }
    check_placement -verbose
    set touched [touched_nets SIGNAL]
    puts "scan stitches: $kept of [llength $stitches] buffers kept within $stitch_reach um, [llength $touched] nets routed again"
    reroute $touched
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
    write_spef $out/stitches.spef
    read_spef $out/stitches.spef
    puts [format "scan stitches: routed setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

if {![file exists $out/drc.rpt]} {
    file copy -force $::env(FLOW_ROUTE_DRC) $out/drc.rpt
}

write_db $out/$top.odb
write_def $out/$top.def
