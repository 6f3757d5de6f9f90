source flow/settings.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/reports.tcl

read_db $::env(FLOW_FLOORPLAN)/$::env(FLOW_TOP).odb

read_sdc $::env(FLOW_SDC)
# Scan enable is left free in the layout, so that the shift paths get hold
# repair and its net a buffer tree. The modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [split [string trim [read [open $platform/dont_use.txt]]] "\n"]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[info exists ::env(FLOW_PLACE_HOOK)]} {
    source $::env(FLOW_PLACE_HOOK)
}

# global placement, timing driven with ideal clocks
global_placement -timing_driven -density $place_density

# chains stitched by place, then the placement refined for the new wires
source flow/top/scan_chains.tcl
global_placement -timing_driven -density $place_density -incremental

buffer_ports -inputs -outputs
estimate_parasitics -placement

# electrical repair, then setup repair on the legal placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement -verbose

# placed timing at the slow corner, ideal clocks
set out $::env(FLOW_OUT)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
with_output_to_variable summary {
    puts [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
        {*}[lmap flavour {R L SL} { expr {100.0 * [dict get $flavours $flavour] / $cells} }]]
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_design_area
}
puts $summary
set file [open $out/summary.txt w]
puts $file $summary
close $file

source flow/top/paths.tcl

write_db $out/$::env(FLOW_TOP).odb
write_def $out/$::env(FLOW_TOP).def
write_verilog $out/$::env(FLOW_TOP).v
