source flow/settings.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/reports.tcl
source flow/global_route.tcl

source flow/detailed_route.tcl
