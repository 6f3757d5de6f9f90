source flow/lane/settings.tcl
source flow/views.tcl
source flow/lane/reports.tcl

set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
read_db $::env(FLOW_FLOORPLAN)/$top.odb

read_sdc $::env(FLOW_SDC)
# Scan enable is left free in the layout, so that the shift paths get hold
# repair and its net a buffer tree from the electrical repair. It changes only
# while the clock is stopped between shift and capture, so its own paths are
# not timed here. The modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [split [string trim [read [open $platform/dont_use.txt]]] "\n"]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[info exists ::env(FLOW_PLACE_HOOK)]} {
    source $::env(FLOW_PLACE_HOOK)
}

# global placement, timing driven with an ideal clock
global_placement -timing_driven -density $place_density

# the two chains stitched by place, then the placement refined for the new wires
source flow/scan_chains.tcl
global_placement -timing_driven -density $place_density -incremental

# every port meets a buffer of its own, as the top expects of a hardened block
buffer_ports -inputs -outputs
estimate_parasitics -placement

# electrical repair, then setup repair on the legal placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# the setup repair can leave slews over the limit on the nets it has changed
repair_design
detailed_placement
check_placement -verbose

# placed timing at the slow corner, ideal clock
estimate_parasitics -placement
with_file $out/setup.txt {
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1
}
with_file $out/hold.txt {
    report_checks -path_delay min -group_path_count 5 -digits 1
}
with_file $out/electrical.txt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_lane_paths $out
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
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

write_db $out/$top.odb
write_def $out/$top.def
# for the scan shift simulation of the stitched chains
write_verilog $out/$top.v
