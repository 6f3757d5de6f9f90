set result [open $::env(CHECK_RESULT) w]
set separator $::env(CHECK_SEPARATOR)
sta::set_thread_count $::env(CHECK_THREADS)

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
# A driver without parasitics counts only where its net has a load. The
# extraction leaves out nets of unused outputs, such as a full adder's CON.
if {[llength $::env(CHECK_PARASITICS)]} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    set dangling 0
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
            set section [expr {$partial eq "" ? "none" : "partial"}]
        } elseif {$section ne "" && [string trim $line] ne ""} {
            set pin [get_pins -quiet [string trim $line]]
            if {$pin ne "" && ![llength [sta::net_load_pins [get_nets -of_objects $pin]]]} {
                incr dangling
            } else {
                lappend unannotated "$section:[string trim $line]"
            }
        }
    }
    note annotation [llength $unannotated] $dangling {*}[lrange $unannotated 0 4]
} else {
    note annotation none
}

# Derates are taken as the constraints set them, so that the check can hold
# them to the 5% on cells and nets and 10% on the typical-only macros.
set derates {}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set kind [expr {"-net_delay" in $args ? "net" : "cell"}]
    set side [expr {"-early" in $args ? "early" : "late"}]
    set scope [expr {[llength $words] > 1 ? "macro" : "all"}]
    if {$scope eq "macro"} {
        set names [lmap cell [get_lib_cells -quiet [lindex $words 1]] { get_name $cell }]
        set scope [expr {[llength $names] ? "macro:[join [lsort -unique $names] ,]" : "macro:none"}]
    }
    lappend ::derates "$kind/$side/$scope=[lindex $words 0]"
    uplevel 1 [list sdc_set_timing_derate {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
note derates {*}$derates

# whole design
foreach {delay name} {max setup min hold} {
    note $name [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::endpoint_violation_count $delay]
}

# reset pin to the flags that it clears
# A flag without a timed path from the reset pin is noted, so that a mode
# that leaves the path unconstrained fails rather than passes.
if {[llength $::env(CHECK_FLAGS)]} {
    set reset [get_ports -quiet $::env(CHECK_RESET)]
    if {$reset eq ""} {
        note reset_missing $::env(CHECK_RESET)
    }
    foreach flag $::env(CHECK_FLAGS) {
        set port [get_ports -quiet $flag]
        if {$reset eq "" || $port eq ""} {
            note flag_missing $flag
            continue
        }
        set paths [find_timing_paths -from $reset -to $port -path_delay max -group_path_count 1 \
            -endpoint_path_count 1]
        if {![llength $paths]} {
            note flag_none $flag
            continue
        }
        set path [lindex $paths 0]
        note flag $flag [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path data_required_time]] \
            [get_property $path slack] [expr {[$path is_path_delay] ? "max_delay" : "clocked"}]
    }
}

# registers without a clock
with_output_to_variable setup_report { check_setup -verbose -no_clock }
set listed 0
set unclocked {}
foreach line [split $setup_report "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There (is|are) (\d+) unclocked register/latch pins?\.$} $line -> verb count]} {
        incr listed $count
    } elseif {[get_pins -quiet $line] ne ""} {
        dict set unclocked $line 1
    } else {
        note unclocked_unread $line
    }
}
note unclocked_listed $listed [dict size $unclocked]

# A register behind a clock gate whose enable or test enable is held at one
# keeps its clock in check_setup, but the timer passes only the falling edge
# through the gate, so each register's active edge is looked up and its
# arrival read.
proc active_edges {pin} {
    set edges {}
    foreach edge [get_timing_edges -from $pin] {
        foreach arc [$edge timing_arcs] {
            if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
                lappend edges [$arc from_edge_name]
            }
        }
    }
    return [lsort -unique $edges]
}
set edge_of {}
foreach pin [all_registers -clock_pins] {
    set master "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
    if {![dict exists $edge_of $master]} {
        set edges [active_edges $pin]
        dict set edge_of $master [expr {[llength $edges] ? $edges : {rise fall}}]
    }
    set clocked 0
    foreach edge [dict get $edge_of $master] {
        set arrival [get_property $pin arrival_max_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} { set clocked 1 }
    }
    if {!$clocked} { dict set unclocked [get_full_name $pin] 1 }
}
note unclocked [dict size $unclocked] {*}[lrange [lsort -dictionary [dict keys $unclocked]] 0 4]

# The worst path to every endpoint is classed by the partitions of its two
# ends. An end belongs to a block when its instance name starts with the
# block's instance path and the separator.
proc partition {pin} {
    if {[$pin is_top_level_port]} { return "." }
    set name [get_full_name [$pin instance]]
    foreach block $::env(CHECK_BLOCKS) {
        if {[string first "$block$::separator" $name] == 0} { return $block }
    }
    return "."
}

proc path_line {kind path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    return [list $kind [get_property $path slack] [partition $start] [partition $end] \
        [get_full_name $start] [get_full_name $end]]
}

set shown $::env(CHECK_SHOWN)
foreach {delay name} {max setup min hold} {
    set crossing {}
    set inner {}
    set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
        -sort_by_slack -unique_paths_to_endpoint]
    note endpoints $name [llength $paths]
    foreach path $paths {
        set from [partition [get_property $path startpoint]]
        set to [partition [get_property $path endpoint]]
        if {$from ne $to} {
            lappend crossing [get_property $path slack]
            if {[llength $crossing] <= $shown} { note {*}[path_line crossing_$name $path] }
        }
    }
    note crossing_count $name [llength $crossing]
}

# inner paths of each block, exactly, whichever path is worst at their endpoints
set registers [all_registers -cells]
foreach macro $::env(CHECK_MACROS) {
    lappend registers {*}[get_cells -quiet -hierarchical -filter "ref_name == $macro" *]
}
set blocks $::env(CHECK_BLOCKS)
if {![llength $blocks]} { set blocks {.} }
foreach block $blocks {
    set members {}
    foreach cell $registers {
        if {$block eq "." || [string first "$block$separator" [get_full_name $cell]] == 0} {
            lappend members $cell
        }
    }
    if {![llength $members]} {
        note inner_none $block
        continue
    }
    foreach {delay name} {max setup min hold} {
        set paths [find_timing_paths -path_delay $delay -from $members -to $members -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            note inner_none $block $name
            continue
        }
        note {*}[path_line inner_$name [lindex $paths 0]] $block
    }
}
note done
close $result
