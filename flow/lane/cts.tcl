source flow/lane/settings.tcl
source flow/corners.tcl
source flow/lane/reports.tcl
source flow/clock_tree.tcl
source flow/tree_setup.tcl

# macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers, so their clock pins are taken off the clock net
# here and hung on the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "clock tree: [llength $macro_pins] macro clock pins taken off [$clock_net getName]"

# clock gates among their registers
move_clock_gates $gate_reach
detailed_placement

# clock tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -no_inverters \
    -max_skew $tree_skew -max_sink_slew $sink_slew -sink_clustering_size $leaf_size -apply_ndr none

lassign [tree_nets $clock_net] trunk leaves

# Each macro gets a clock buffer of its own, fed from the same net as a leaf
# buffer, so that its two clock pins arrive with that leaf's registers. Of
# the leaf buffers within reach of the macro's clock pins, the one taken
# brings the arrival, with about 1 ps a micron of wire, nearest the mean.
estimate_parasitics -placement
set candidates [leaf_arrivals $leaves clk]
set target [expr {[tcl::mathop::+ {*}[lmap candidate $candidates { lindex $candidate 1 }]] / [llength $candidates]}]
set wire_delay 1.0
set reach 20.0
set macro_buffer BUFx12f_ASAP7_75t_L
set macro_clocks [dict create]
foreach iterm $macro_pins {
    dict lappend macro_clocks [[$iterm getInst] getName] $iterm
}
set count 0
dict for {name pins} $macro_clocks {
    set x [expr {([tcl::mathop::+ {*}[lmap pin $pins { lindex [$pin getAvgXY] 1 }]]) / [llength $pins]}]
    set y [expr {([tcl::mathop::+ {*}[lmap pin $pins { lindex [$pin getAvgXY] 2 }]]) / [llength $pins]}]
    set chosen {}
    set best 1e30
    foreach candidate $candidates {
        lassign $candidate driver arrival
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        set miss [expr {abs($arrival + $wire_delay * $distance - $target) + ($distance > $reach ? 1000 : 0)}]
        if {$miss < $best} {
            set best $miss
            set chosen [list $driver $distance $arrival]
        }
    }
    lassign $chosen neighbour distance arrival
    set buffer [macro_clock_buffer $macro_buffer $count $neighbour $pins]
    # at the macro's clock pins, so the long wire hangs on the leaf's stronger driver
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s fed beside %s, %.1f um away, at %.1f ps against %.1f ps" $name \
        [$neighbour getName] $distance $arrival $target]
    incr count
    lappend leaves [[$buffer findITerm Y] getNet]
}

# port registers near the mean arrival
move_port_registers clk {event_* command* completion* scan_in* scan_out*}

# trunk at double width and spacing
apply_trunk_rule $trunk $leaves
detailed_placement

# The port budgets follow the tree, so the constraints are read again now
# that it stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_lane_tree $out clk
file rename -force $out/tree.txt $out/tree_before_repair.txt

source flow/tree_repair.tcl

report_lane_tree $out clk
report_lane_paths $out slow
