source flow/settings.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/reports.tcl
source flow/place.tcl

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
