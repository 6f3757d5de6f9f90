source flow/lane/settings.tcl
source flow/corners.tcl
source flow/lane/reports.tcl

set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
read_db $::env(FLOW_CTS)/$top.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# the port budgets take their reference from the tree's arrivals, so wires come first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# scan enable stays free in the layout, as in placement
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use [split [string trim [read [open $platform/dont_use.txt]]] "\n"]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[info exists ::env(FLOW_PLACE_HOOK)]} {
    source $::env(FLOW_PLACE_HOOK)
}

# macro pin access
# The macro pins are 24 nm stubs on M4 at the macro edge, 24 nm from the
# macro's own M4 supply stripes. A via dropped onto a stub breaks the corner
# and end-of-line spacing to those stripes, so vias are kept off the macro
# edge and every pin is reached on M4.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set edge_depth [expr {round(0.048 * $dbu)}]
set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend sides [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? "west" : "east"}]
    }
    foreach side [lsort -unique $sides] {
        if {$side eq "west"} {
            set x1 [$box xMin]
            set x2 [expr {[$box xMin] + $edge_depth}]
        } else {
            set x1 [expr {[$box xMax] - $edge_depth}]
            set x2 [$box xMax]
        }
        foreach cut {V3 V4} {
            odb::dbObstruction_create $block [$tech findLayer $cut] $x1 [$box yMin] $x2 [$box yMax]
            incr blocked
        }
    }
}
puts "macro pin access: $blocked via blockages at macro pin edges"

# global route
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
with_file $out/global_setup.txt {
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1
    report_tns -max -digits 1
}
puts [format "global route: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# repair on the global routes
# The hold margin covers the extraction after routing, which took about
# 10 ps from hold at the fast corner in the release, and the block's own margin.
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $route_hold_margin
# hold buffers are weak, and some are left driving wires too long for the slew limit
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
set setup [worst_slack -max]
puts [format "global route after repair: setup %.1f ps, hold %.1f ps" $setup [worst_slack -min]]
with_file $out/global_setup_repaired.txt {
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1
    report_tns -max -digits 1
}
report_lane_paths $out slow

# Detailed routing starts only with setup within a few picoseconds of
# closing, which the route repair stage then improves.
set setup_tolerance -30
if {$setup < $setup_tolerance} {
    error [format "setup misses by %.1f ps at global route, beyond %d ps" $setup $setup_tolerance]
}

# detailed route
# Without a time limit the router stops after its first rounds on a dense
# block, so it gets one and keeps restarting while the count falls.
set route_seconds 1800
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1 \
    -droute_time_limit $route_seconds
with_file $out/antenna.txt {
    check_antennas -verbose
}

# fill and supply connections
# each threshold flavour has its own implant, so its rows take fill of the same flavour
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# The router's patches are lost to the extraction, so the database is written first.
write_db $out/$top.odb
write_def $out/$top.def

# a route with faults is still timed, so that its paths can be read
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/$top.spef
read_spef $out/$top.spef
report_wire_length -summary
report_stage $out
