source flow/settings.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/reports.tcl
source flow/timing_eco.tcl
