# The lane's insertion from its clk pin to its registers and macro pins,
# which its slow Liberty gives as max_clock_tree_path. A view written before
# the lane's tree has none, and the lane's tree report stands in.
proc lane_insertion {} {
    set insertion 0.0
    if {$::env(TOP_LANE_LIB_SLOW) ne ""} {
        set file [open $::env(TOP_LANE_LIB_SLOW)]
        set text [read $file]
        close $file
        regexp {pin\("?clk"?\)\s*\{.*?max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion
    }
    if {$insertion == 0.0 && [info exists ::env(TOP_LANE_TREE)] && [file exists $::env(TOP_LANE_TREE)]} {
        set file [open $::env(TOP_LANE_TREE)]
        set text [read $file]
        close $file
        regexp {slow: registers [0-9]+, insertion [0-9.]+ to [0-9.]+ ps, mean ([0-9.]+) ps} $text -> insertion
    }
    return $insertion
}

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
