source flow/reports.tcl

# the two paths that set the lane's period: the event inputs into the issue
# register, and the level read from the macros through the select
proc report_lane_paths {out {scene ""}} {
    set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
    set read_data [get_pins -of_objects $macros -filter "direction == output"]
    with_file $out/lane_paths.txt {
        puts "event inputs to the issue register"
        report_checks -path_delay max -from [get_ports {event_valid[*] event_data[*]}] -to [get_cells issue*] \
            {*}$scene_option -fields {fanout cap slew} -digits 1
        puts "event inputs, worst endpoint"
        report_checks -path_delay max -from [get_ports {event_valid[*] event_data[*]}] {*}$scene_option \
            -fields {fanout cap slew} -digits 1
        puts "level read, macro to register"
        report_checks -path_delay max -through $read_data {*}$scene_option -fields {fanout cap slew} -digits 1
        puts "into the macros"
        report_checks -path_delay max -to $macros {*}$scene_option -fields {fanout cap slew} -digits 1
        puts "sequencer inputs"
        report_checks -path_delay max -from [get_ports {command_space[*] completion_valid completion[*]}] \
            {*}$scene_option -fields {fanout cap slew} -digits 1
        puts "outputs"
        report_checks -path_delay max -to [all_outputs] {*}$scene_option -fields {fanout cap slew} -digits 1
    }
}

# Insertion delay of every register and macro clock pin of the lane clock,
# and the spread of the port registers about the mean of the registers.
proc report_lane_tree {out clock} {
    set block [ord::get_db_block]
    set file [open $out/tree.txt w]
    foreach corner {slow fast} {
        set registers {}
        foreach inst [$block getInsts] {
            if {![is_register $inst]} continue
            set time [clock_arrival [get_pins [$inst getName]/CLK] $clock $corner]
            if {$time ne ""} {
                dict set registers [$inst getName] $time
            }
        }
        set macros {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pin {rclk wclk} {
                set time [clock_arrival [get_pins "[$inst getName]/$pin"] $clock $corner]
                if {$time ne ""} {
                    lappend macros $time
                    puts $file [format "%s macro %s/%s %.1f" $corner [$inst getName] $pin $time]
                }
            }
        }
        set times [dict values $registers]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set ports {}
        foreach inst [port_registers {event_* command* completion* scan_*}] {
            if {[dict exists $registers [$inst getName]]} {
                lappend ports [expr {[dict get $registers [$inst getName]] - $mean}]
            }
        }
        set all [concat $times $macros]
        set line [format "%s: registers %d, insertion %.1f to %.1f ps, mean %.1f ps; macro pins %d, %.1f to %.1f ps;\
port registers %d, %+.1f to %+.1f ps from the mean; insertion with the macro pins %.1f to %.1f ps" \
            $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
            [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
            [llength $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] \
            [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
        puts "clock tree: $line"
        puts $file $line
    }
    close $file
    with_file $out/latency.txt {
        report_clock_latency -digits 1
        report_clock_skew -digits 1
    }
}
