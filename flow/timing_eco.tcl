source flow/settings.tcl
source flow/corners.tcl
source flow/reports.tcl
source flow/lane_groups.tcl

set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
read_db $::env(FLOW_ROUTE)/$top.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# timing on the extracted routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/routed.spef
read_spef $out/routed.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use [split [string trim [read [open $platform/dont_use.txt]]] "\n"]

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "timing repair: routed setup %.1f ps, hold %.1f ps" $setup $hold]
with_file $out/routed_paths.txt {
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1
}

# The last misses are mended on the routed database. The resizer sees the
# extracted wires of every net that it leaves alone, and an estimate for the
# short nets of the buffers that it adds, so the hold margin covers their
# wires. Only the nets that the repair touched lose their routes and are
# routed again.
if {$setup < 0 || $hold < 0} {
    set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    set before {}
    foreach net [$block getNets] {
        dict set before [$net getName] [llength [$net getITerms]]
    }
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [$inst getLocation]
    }
    remove_fillers
    global_route -start_incremental
    # A register may not grow past its x2 size here, since an x4 register
    # loads its clock leaf after the tree was built and pushed two clock pins
    # over the 60 ps slew limit at the typical corner.
    set_dont_use {SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_* SDFLx3_ASAP7_75t_* SDFLx4_ASAP7_75t_*}
    repair_timing -setup -hold -setup_margin 3 -hold_margin 8
    # Hold buffers are weak, and some land on wires too long for the slew
    # limit. The electrical repair that mends them moves hold again, so hold
    # is repaired once more.
    repair_design
    repair_timing -hold -hold_margin 8
    join_lane_groups
    detailed_placement
    check_placement -verbose

    # new nets, nets whose pins changed, and nets of cells that moved
    set touched {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "SIGNAL"} continue
        if {![dict exists $before $name] || [dict get $before $name] != [llength [$net getITerms]]} {
            lappend touched $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched $net
            }
        }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "timing repair: [llength $touched] nets routed again"
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    filler_placement $fillers
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
}
if {![file exists $out/drc.rpt]} {
    file copy -force $::env(FLOW_ROUTE_DRC) $out/drc.rpt
}

write_db $out/$top.odb
write_def $out/$top.def
