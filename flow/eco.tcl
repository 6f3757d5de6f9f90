source flow/settings.tcl
source flow/corners.tcl
source flow/reports.tcl

set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
read_db $::env(FLOW_START)/$top.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
source $::env(FLOW_EDITS)

# start layout
set start_places [dict create]
set start_pins [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
puts "eco: start database with [dict size $start_places] cells besides fill"

remove_fillers
global_route -start_incremental

# logic
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is already in the database"
    }
    odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "cell $name of $master_name cannot be added"
    }
    lappend added [odb::dbInst_create $block $master $name]
}
foreach connection $eco_connections {
    lassign $connection name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "cannot connect $name/$pin to $net_name"
    }
    $iterm connect $net
}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "cannot move $name/$pin to $net_name"
    }
    $iterm disconnect
    $iterm connect $net
}
# The swept cells go before the new cells are placed, so that their sites are free.
foreach name $eco_swept {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "swept cell $name is not in the database"
    }
    odb::dbInst_destroy $inst
}
foreach name $eco_dead_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "dead net $name is not in the database"
    }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "dead net $name still has pins"
    }
    odb::dbNet_destroy $net
}
puts "eco: [llength $eco_changed] register inputs changed, [llength $added] cells added, [llength $eco_swept] cells swept"

# places of the new cells
# Each new cell starts at the mean of the pins that it connects to, placed
# cells first. Cells that reach only other new cells take their places in
# later passes.
set unplaced $added
set placed_new {}
for {set pass 0} {$pass < 10 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst || ([lsearch -exact $added $owner] >= 0 && [lsearch -exact $placed_new $owner] < 0)} continue
                lassign [$other getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {![llength $xs]} {
            lappend waiting $inst
            continue
        }
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend placed_new $inst
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "[llength $unplaced] new cells reach no placed cell"
}

# Every start cell is locked while the new cells are legalized, so that no
# start cell moves.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# every start cell in its place
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    if {[lindex [dict get $start_places $name] 0] ne [$inst getLocation]
        || [lindex [dict get $start_places $name] 1] ne [$inst getOrient]} {
        incr moved
        puts "eco: start cell $name moved"
    }
}
if {$moved} {
    error "$moved start cells moved"
}

# distance of each new cell from the cells that it connects to
set worst_distance 0.0
set worst_pair {}
with_file $out/distances.txt {
    foreach inst $added {
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [[$other getInst] getLocation] other_x other_y
                set distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
                puts [format "%s %s %s/%s %.2f" [$inst getName] [$net getName] [[$other getInst] getName] \
                    [[$other getMTerm] getName] $distance]
                if {$distance > $worst_distance} {
                    set worst_distance $distance
                    set worst_pair "[$inst getName] to [[$other getInst] getName]"
                }
            }
        }
    }
}
puts [format "eco: worst distance of a new cell from its drivers and loads %.2f um (%s)" $worst_distance $worst_pair]

# routing
# The nets whose pins changed lose their wires and are routed again.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        lappend touched $net
    }
}
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}
with_file $out/rerouted.txt {
    foreach net $touched {
        puts [$net getName]
    }
}
puts "eco: [llength $touched] nets routed again"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
with_file $out/antenna.txt {
    check_antennas -verbose
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $out/$top.odb
write_def $out/$top.def

# timing on the extracted routes, read as the timing repair stage reads it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/routed.spef
read_spef $out/routed.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# The new cells feed only the changed register inputs.
proc pins_slack {pins kind} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set reached [get_pins $eco_changed]
puts [format "eco: %d endpoints behind the new cells, setup %.1f ps, hold %.1f ps; whole block setup %.1f ps, hold %.1f ps" \
    [llength $reached] [pins_slack $reached max] [pins_slack $reached min] [worst_slack -max] [worst_slack -min]]
with_file $out/eco_paths.txt {
    report_checks -path_delay max -through [get_pins -quiet [lmap inst $added { expr {"[$inst getName]/*"} }]] \
        -group_path_count 10 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -through [get_pins -quiet [lmap inst $added { expr {"[$inst getName]/*"} }]] \
        -group_path_count 10 -fields {fanout cap slew} -digits 1
}

# The ECO opens no violation: its endpoints keep the hold goal of the timing
# repair stage and positive setup, and the block's worst slacks stay those of
# the start database, as its final stage read them.
set hold_goal 8.0
set start_gate [open $::env(FLOW_START_GATE)]
set start_text [read $start_gate]
close $start_gate
regexp -line {^setup_slack_ps (\S+)} $start_text - start_setup
regexp -line {^hold_slack_ps (\S+)} $start_text - start_hold
set eco_setup [pins_slack $reached max]
set eco_hold [pins_slack $reached min]
set block_setup [worst_slack -max]
set block_hold [worst_slack -min]
with_file $out/timing.txt {
    puts [format "eco_endpoints_setup_ps %.1f" $eco_setup]
    puts [format "eco_endpoints_hold_ps %.1f" $eco_hold]
    puts [format "start_setup_ps %.1f" $start_setup]
    puts [format "start_hold_ps %.1f" $start_hold]
    puts [format "setup_ps %.1f" $block_setup]
    puts [format "hold_ps %.1f" $block_hold]
    puts [format "worst_new_cell_distance_um %.2f" $worst_distance]
    puts "cells_added [llength $added]"
    puts "cells_swept [llength $eco_swept]"
    puts "nets_rerouted [llength $touched]"
}
if {$eco_setup < 0 || $eco_hold < $hold_goal} {
    error [format "the ECO's endpoints miss: setup %.1f ps, hold %.1f ps against a goal of %.1f" $eco_setup $eco_hold $hold_goal]
}
if {$block_setup < $start_setup - 0.05 || $block_hold < $start_hold - 0.05} {
    error [format "the block's worst slack moved: setup %.1f ps (start %.1f), hold %.1f ps (start %.1f)" \
        $block_setup $start_setup $block_hold $start_hold]
}
puts "eco: no violation opened, so no repair runs"
