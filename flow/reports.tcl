proc with_file {name script} {
    uplevel 1 [list with_output_to_variable ::report_text $script]
    set file [open $name w]
    puts $file $::report_text
    close $file
}

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Latency of the rising clock edge at a clock pin, midway between early and late.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Registers on the timed paths of the ports: the endpoints of every path from
# an input and the startpoints of every path to an output, as the port budgets
# reach them.
proc port_registers {patterns} {
    set block [ord::get_db_block]
    set ports [get_ports $patterns]
    set inputs [lmap port $ports { if {[get_property $port direction] eq "input"} { set port } else continue }]
    set outputs [lmap port $ports { if {[get_property $port direction] eq "output"} { set port } else continue }]
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
    }
    set found [dict create]
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [is_register $inst]} {
            dict set found [$inst getName] $inst
        }
    }
    return [dict values $found]
}

# timing, area and threshold mix of a stage
proc report_stage {out} {
    with_file $out/setup.txt {
        report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1
    }
    with_file $out/hold.txt {
        report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1
    }
    with_file $out/electrical.txt {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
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
        foreach corner {slow fast} {
            puts "corner $corner"
            report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
        }
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -min -digits 1
        report_design_area
    }
    puts $summary
    set file [open $out/summary.txt w]
    puts $file $summary
    close $file
}

# Insertion delay of every sink of the core clock at the slow corner, and the
# spread of the port registers about the mean of all registers.
proc report_tree {out clock macro_pins} {
    set block [ord::get_db_block]
    set file [open $out/tree.txt w]
    foreach corner {slow fast} {
        set registers {}
        foreach inst [$block getInsts] {
            if {![is_register $inst]} continue
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set time [clock_arrival [get_pins [$inst getName]/CLK] $clock $corner]
            if {$time ne ""} {
                dict set registers [$inst getName] $time
            }
        }
        # slew at the registers' clock pins, the worst five; the property
        # gives the worst corner's, so it is read once
        set slews {}
        foreach name [expr {$corner eq "slow" ? [dict keys $registers] : {}}] {
            set slew [get_property [get_pins $name/CLK] slew_max]
            if {[string is double -strict $slew]} {
                lappend slews [list $name $slew]
            }
        }
        set slews [lsort -real -decreasing -index 1 $slews]
        foreach entry [lrange $slews 0 4] {
            puts $file [format "%s clock-pin slew %s %.1f" $corner {*}$entry]
        }
        if {[llength $slews]} {
            puts "clock tree: $corner: worst clock-pin slew [format %.1f [lindex $slews 0 1]] ps at [lindex $slews 0 0]"
        }
        set times [dict values $registers]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set macros {}
        foreach iterm $macro_pins {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set time [clock_arrival [get_pins $name] $clock $corner]
            lappend macros $time
            if {$corner eq "slow"} {
                puts $file [format "macro %s %.1f" $name $time]
            }
        }
        set ports {}
        set offsets {}
        foreach inst [port_registers {rpl_* ord_* fill_*}] {
            if {[dict exists $registers [$inst getName]]} {
                set offset [expr {[dict get $registers [$inst getName]] - $mean}]
                lappend ports $offset
                lappend offsets [list [$inst getName] $offset]
            }
        }
        foreach entry [lrange [lsort -real -decreasing -index 1 [lmap entry $offsets {
                list [lindex $entry 0] [expr {abs([lindex $entry 1])}] [lindex $entry 1] }]] 0 9] {
            puts $file [format "%s port register %s %+.1f" $corner [lindex $entry 0] [lindex $entry 2]]
        }
        set line [format "%s: registers %d, insertion %.1f to %.1f ps, mean %.1f ps; macro pins %d, %.1f to %.1f ps; port registers %d, %.1f to %+.1f ps from the mean" \
            $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
            [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
            [llength $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
        puts "clock tree: $line"
        puts $file $line
    }
    close $file
    with_file $out/latency.txt {
        report_clock_latency -digits 1
        report_clock_skew -digits 1
    }
}
