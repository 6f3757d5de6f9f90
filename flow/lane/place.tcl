source flow/lane/settings.tcl
source flow/views.tcl
source flow/lane/reports.tcl
source flow/place.tcl

set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)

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
