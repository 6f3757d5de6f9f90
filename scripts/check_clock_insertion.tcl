set corner $::env(CHECK_CORNER)
set clock_name $::env(CHECK_CLOCK)
set propagate $::env(CHECK_PROPAGATE)
set result [open $::env(CHECK_RESULT) w]
sta::set_thread_count $::env(CHECK_THREADS)

proc port_net {port} {
    return [get_nets [get_full_name $port]]
}

proc is_block {cell} {
    return [expr {[get_property $cell ref_name] in $::env(CHECK_MACROS)}]
}

# get_pins with a filter grows slow on a database with a tree, so nets are walked this way
proc loads {net} {
    return [lmap pin [sta::net_load_pins $net] { if {[$pin is_top_level_port]} continue; set pin }]
}

proc drivers {net} {
    return [lmap pin [sta::net_driver_pins $net] { if {[$pin is_top_level_port]} continue; set pin }]
}

proc note {args} {
    puts $::result [join $args]
    flush $::result
}

# views of the corner, netlists and parasitics
foreach lib $::env(CHECK_LIBERTY) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)
foreach {instance spef} $::env(CHECK_PARASITICS) {
    if {$instance eq "."} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}
note parasitics [expr {[llength $::env(CHECK_PARASITICS)] ? "spef" : "none"}]

# Clock-path slew limits are taken as the constraints set them. The command
# applies -clock_path, or no path flag at all, to the clocks among its objects.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    if {[llength $words] == 2 && ("-clock_path" in $args || "-data_path" ni $args)} {
        lassign $words limit objects
        sta::parse_clk_cell_port_args $objects clocks cells ports
        foreach clock $clocks {
            set name [get_name $clock]
            if {![dict exists $::slew_limits $name] || $limit < [dict get $::slew_limits $name]} {
                dict set ::slew_limits $name $limit
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set case_constants {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
    lappend ::case_constants [list $value $objects]
    sdc_set_case_analysis $value $objects
}

# The constraints are read as before the tree, because the port delays' reference
# pins take a minute to find and play no part in the clock's own arrival.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)

# The timer passes no rising edge through a clock gate whose enable or test pin
# is held at one, so the registers behind it would go untimed. Such constants
# are lifted, since an enabled gate has the same delay as a gate in use.
proc held_gates {} {
    set held 0
    foreach cell [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_clock] && [sta::pin_sim_logic_value $pin] eq "1"} {
                incr held
                break
            }
        }
    }
    return $held
}
if {[held_gates]} {
    foreach constant $case_constants {
        lassign $constant value objects
        if {$value in {1 one}} {
            unset_case_analysis $objects
            note lifted case analysis $value on [lmap object $objects { get_full_name $object }]
        }
    }
    note held_gates [held_gates]
}
if {$propagate} {
    set_propagated_clock [all_clocks]
}
note propagated [get_property [get_clocks $clock_name] is_propagated]

# clock network from the port, with the inversion and the buffering seen on the way to each pin
set clock [get_clocks $clock_name]
set tree_pins {}
set sinks {}
set frontier {}
foreach source [get_property $clock sources] {
    lappend frontier [list [port_net $source] 0 0]
}
while {[llength $frontier]} {
    set following {}
    foreach item $frontier {
        lassign $item net parity buffered
        foreach pin [loads $net] {
            if {[dict exists $tree_pins $pin]} continue
            dict set tree_pins $pin 1
            set cell [get_cells -of_objects $pin]
            set macro [is_block $cell]
            if {$macro || [get_property $pin is_register_clock]} {
                dict set sinks $pin [list $parity $buffered $macro]
                continue
            }
            set master [get_lib_cells -of_objects $cell]
            set step [expr {[get_property $master is_inverter] ? 1 : 0}]
            set stage [expr {[get_property $master is_buffer] || $step}]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                dict set tree_pins $output 1
                lappend following [list [get_nets -of_objects $output] [expr {$parity ^ $step}] \
                    [expr {$buffered || $stage}]]
            }
        }
    }
    set frontier $following
}

# insertion at every sink, and the mean over the flops as the port budgets use it
# arrivals read as pin properties crash the timer until a search has run
sta::worst_slack_cmd max
set flops 0
set macros 0
set unbuffered 0
set untimed {}
set insertion_limit $::env(CHECK_INSERTION_LIMIT)
set insertion_worst -1e30
set insertion_pin ""
set insertion_over 0
set sum 0.0
set middle {}
dict for {pin facts} $sinks {
    lassign $facts parity buffered is_macro
    if {$is_macro} { incr macros } else { incr flops }
    if {!$buffered} { incr unbuffered }
    set edge [expr {$parity ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
        lappend untimed [get_full_name $pin]
        continue
    }
    if {$late > $insertion_worst} {
        set insertion_worst $late
        set insertion_pin [get_full_name $pin]
    }
    if {$late > $insertion_limit} { incr insertion_over }
    if {!$is_macro} {
        dict set middle $pin [expr {($early + $late) / 2.0}]
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
}
note sinks [dict size $sinks] flops $flops macros $macros unbuffered $unbuffered untimed [llength $untimed]
foreach pin [lrange $untimed 0 4] { note untimed_pin $pin }
note insertion $insertion_worst $insertion_pin over $insertion_over
set mean [expr {[dict size $middle] ? $sum / [dict size $middle] : 0.0}]
note mean $mean flops [dict size $middle]

# pins that only pass a reset pin on through buffers
set reset_nets {}
foreach port [get_ports -quiet $::env(CHECK_RESET_PORTS)] {
    set frontier [list [port_net $port]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $reset_nets $net]} continue
        dict set reset_nets $net 1
        foreach pin [loads $net] {
            set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                lappend frontier [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
            }
        }
    }
}

# A port path may pass buffers, inverters, delay cells and the gate that the reset pin forces
# the handshake flags with. Any other cell ends the search, so the register
# behind it is not a port register.
proc through {cell} {
    if {[is_block $cell] || [llength [get_pins -of_objects $cell -filter "direction == output"]] != 1} {
        return {}
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] == 1} { return $inputs }
    set data {}
    foreach pin $inputs {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ![dict exists $::reset_nets $net]} { lappend data $pin }
    }
    return [expr {[llength $data] == 1 ? $data : {}}]
}

proc register_of {pin} {
    if {![get_property $pin is_register_clock]} {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $clock_pin is_register_clock]} { return $clock_pin }
        }
    }
    return ""
}

set port_clock_pins {}
set unregistered {}
foreach port [get_ports -quiet $::env(CHECK_INPUT_PORTS)] {
    if {[get_property $port direction] ne "input"} continue
    set before [dict size $port_clock_pins]
    set frontier [list [port_net $port]]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach pin [loads $net] {
            set cell [get_cells -of_objects $pin]
            set clock_pin [register_of $pin]
            if {$clock_pin ne "" && ![get_property $cell is_clock_gate]} {
                dict set port_clock_pins $clock_pin [get_full_name $port]
            } elseif {[through $cell] eq [list $pin]} {
                lappend frontier [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    if {[dict size $port_clock_pins] == $before} { lappend unregistered [get_full_name $port] }
}
foreach port [get_ports -quiet $::env(CHECK_OUTPUT_PORTS)] {
    if {[get_property $port direction] ne "output"} continue
    set frontier [list [port_net $port]]
    set found 0
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach pin [drivers $net] {
            set cell [get_cells -of_objects $pin]
            set clock_pin [register_of $pin]
            if {$clock_pin ne "" && ![get_property $cell is_clock_gate]} {
                dict set port_clock_pins $clock_pin [get_full_name $port]
                set found 1
            } elseif {[llength [through $cell]] == 1} {
                lappend frontier [get_nets -of_objects [through $cell]]
            }
        }
    }
    if {!$found} { lappend unregistered [get_full_name $port] }
}

# Registers deeper on the timed paths of the ports count too, as the port
# budgets reach them: a stall from an input can load registers far inside.
set path_inputs [get_ports -quiet $::env(CHECK_INPUT_PORTS) -filter "direction == input"]
set path_outputs [get_ports -quiet $::env(CHECK_OUTPUT_PORTS) -filter "direction == output"]
set path_cells {}
if {[llength $path_inputs]} {
    lappend path_cells {*}[get_fanout -from $path_inputs -endpoints_only -only_cells -flat]
}
if {[llength $path_outputs]} {
    lappend path_cells {*}[get_fanin -to $path_outputs -startpoints_only -only_cells -flat]
}
foreach cell $path_cells {
    if {[get_property $cell is_clock_gate]} continue
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $clock_pin is_register_clock] && ![dict exists $port_clock_pins $clock_pin]} {
            dict set port_clock_pins $clock_pin "a port path"
        }
    }
}

# port registers against the mean arrival
set port_limit $::env(CHECK_PORT_LIMIT)
set port_worst 0.0
set port_pin ""
set port_over 0
set port_untimed 0
set port_other 0
dict for {pin port} $port_clock_pins {
    if {![dict exists $sinks $pin]} {
        incr port_other
        continue
    }
    if {![dict exists $middle $pin]} {
        incr port_untimed
        continue
    }
    set offset [expr {abs([dict get $middle $pin] - $mean)}]
    if {$offset > $port_worst} {
        set port_worst $offset
        set port_pin "[get_full_name $pin] ($port)"
    }
    if {$offset > $port_limit} { incr port_over }
}
note ports [dict size $port_clock_pins] other_clock $port_other untimed $port_untimed unregistered [llength $unregistered]
note unregistered_ports {*}[lrange [lsort -dictionary $unregistered] 0 19]
note port_offset $port_worst $port_pin over $port_over

# slew at every pin of the tree where the constraints limit it
if {[dict exists $slew_limits $clock_name]} {
    set slew_limit [dict get $slew_limits $clock_name]
    set slew_worst 0.0
    set slew_pin ""
    set slew_over 0
    dict for {pin flag} $tree_pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} continue
        if {$slew > $slew_worst} {
            set slew_worst $slew
            set slew_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} { incr slew_over }
    }
    note slew_limit $slew_limit pins [dict size $tree_pins]
    note slew $slew_worst $slew_pin over $slew_over
} else {
    note slew_limit none pins [dict size $tree_pins]
}
note done
close $result
