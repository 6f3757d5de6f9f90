set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
read_db $::env(FLOW_CTS)/$top.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# the port budgets take their reference from the tree's arrivals, so wires come first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# scan enable stays free in the layout, as at placement
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use [split [string trim [read [open $platform/dont_use.txt]]] "\n"]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[info exists ::env(FLOW_PLACE_HOOK)]} {
    source $::env(FLOW_PLACE_HOOK)
}

# macro pin access
# The SRAM pins are 24 nm stubs on M4 at the macro edge, 24 nm from the
# macro's own M4 supply stripes. A via dropped onto a stub breaks the corner
# and end-of-line spacing to those stripes wherever an M3 or M5 track crosses
# the stub, so vias are kept off the macro edge and every pin is left on M4.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set edge_depth [expr {round(0.048 * $dbu)}]
set blocked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $pin_access_macros} continue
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
# The route stops on overflow, so the detailed route starts only from a clean one.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
with_file $out/global_setup.txt {
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1
    report_tns -max -digits 1
}
puts [format "global route: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# repair on the global routes, which see the detours that the placement estimate missed
# The hold margin is wider here than after the tree, because extraction took
# about 10 ps from the fast corner's hold at the scan and port inputs.
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $route_hold_margin
# A hold buffer is among the weakest cells, and some were left driving wires
# too long for the 320 ps slew limit at the slow corner.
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
