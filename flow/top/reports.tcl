# Arrival at each lane block's clk pin at the slow corner, and with the
# block's own insertion added, against the mean of the top's registers.
proc report_lanes {out pins insertion} {
    set block [ord::get_db_block]
    set times {}
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        set time [clock_arrival [get_pins [$inst getName]/CLK] clk_core slow]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set file [open $out/lanes.txt w]
    puts $file [format "register mean %.1f ps, lane insertion %.1f ps" $mean $insertion]
    foreach pin $pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set arrival [clock_arrival [get_pins $name] clk_core slow]
        if {$arrival eq ""} {
            puts $file "$name no arrival"
            continue
        }
        puts $file [format "%s pin %.1f ps, registers inside at %.1f ps, %+.1f ps from the mean" $name $arrival \
            [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
    }
    close $file
    puts -nonewline [exec cat $out/lanes.txt]
    puts ""
}
