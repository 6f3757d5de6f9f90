source flow/lane/settings.tcl
source flow/corners.tcl
source flow/lane/reports.tcl
source flow/route_eco.tcl
