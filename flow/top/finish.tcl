source flow/settings.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/reports.tcl
source flow/top/reports.tcl
source flow/finish.tcl

# pool macro and lane block clock pins, found by the timer's view of their Liberty
set macro_pins {}
set lane_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [sta::is_clock $pin]} {
            if {[[$inst getMaster] getName] eq $lane_block} {
                lappend lane_pins $iterm
            } else {
                lappend macro_pins $iterm
            }
        }
    }
}
report_tree $out clk_core $macro_pins
report_lanes $out $lane_pins [lane_insertion]
source flow/top/paths.tcl

source flow/gate.tcl
