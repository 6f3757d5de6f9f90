source flow/lane/settings.tcl
source flow/corners.tcl
source flow/lane/reports.tcl
source flow/finish.tcl

report_lane_tree $out clk
report_lane_paths $out slow

source flow/gate.tcl
