source flow/lane/settings.tcl
source flow/corners.tcl
source flow/lane/reports.tcl
source flow/global_route.tcl

report_lane_paths $out slow

source flow/detailed_route.tcl
