source flow/settings.tcl
source flow/top/settings.tcl
source flow/reports.tcl
source flow/libraries.tcl
set platform $::env(FLOW_PLATFORM)

# both levels flat: the top's routed netlist with every lane copy as the
# lane's own routed netlist, each with its extracted parasitics
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    read_cell_liberty $kit_corner $corner
    read_liberty -corner $corner $platform/lib/$pool_macro.lib
    read_liberty -corner $corner $platform/lib/fakeregfile_128x64.lib
}
read_verilog $::env(TOP_LANE_NETLIST)
read_verilog $::env(FLOW_FINAL)/$::env(FLOW_TOP).v
link_design $::env(FLOW_TOP)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_FINAL)/$::env(FLOW_TOP).spef
    foreach cell [get_cells {lane[*].u_lane}] {
        read_spef -corner $corner -path [get_full_name $cell] $::env(TOP_LANE_SPEF)
    }
}

# insertion at every register, clock gate and macro clock pin of both levels
set out $::env(FLOW_OUT)
set file [open $out/clock.txt w]
foreach corner {slow fast} {
    set groups [dict create]
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1 || is_clock == 1"] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match *_ASAP7_75t_* $cell] && ![regexp {^(SDF|DFF|ICG)} $cell]} continue
        set time [clock_arrival $pin clk_core $corner]
        if {$time eq ""} continue
        set level [expr {[string match lane* [get_full_name $pin]] ? "lane" : "top"}]
        set kind [expr {[string match fake* $cell] ? "macro" : [string match ICG* $cell] ? "gate" : "register"}]
        dict lappend groups "$level $kind" [list $time [get_full_name $pin]]
    }
    set all {}
    dict for {key entries} $groups {
        set sorted [lsort -real -index 0 $entries]
        set times [lmap entry $entries { lindex $entry 0 }]
        if {![string match *gate $key]} {
            lappend all {*}$sorted
        }
        puts $file [format "%s %-14s %5d pins, %.1f to %.1f ps, mean %.1f ps, latest %s" $corner $key [llength $entries] \
            [lindex $sorted 0 0] [lindex $sorted end 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [lindex $sorted end 1]]
    }
    set all [lsort -real -index 0 $all]
    puts $file [format "%s sinks          %5d pins, insertion %.1f to %.1f ps, at %s" $corner [llength $all] \
        [lindex $all 0 0] [lindex $all end 0] [lindex $all end 1]]
}

# worst slack of both levels together, for the record beside the insertion
foreach corner {slow fast} {
    with_output_to_variable text {
        report_checks -path_delay max -scenes $corner -format slack_only -digits 1
        report_checks -path_delay min -scenes $corner -format slack_only -digits 1
    }
    puts $file "$corner flat slack by group (setup, then hold):"
    puts $file [string trim $text]
}
close $file
puts [exec cat $out/clock.txt]
