source flow/settings.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/reports.tcl
source flow/top/reports.tcl
source flow/clock_tree.tcl
source flow/tree_setup.tcl

# macro and block clock pins
# The tree builder would put the pool macros and the lane blocks on a tree
# of their own, so their clock pins are taken off the clock net here. The
# macros hang on leaves of the register tree once it stands, and the blocks
# on a small tree of their own that reaches them early by their insertion.
set core_net [[$block findBTerm clk_core] getNet]
set macro_pins {}
set lane_pins {}
foreach iterm [$core_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $lane_block} {
        lappend lane_pins $iterm
    } elseif {[$master isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm [concat $macro_pins $lane_pins] {
    $iterm disconnect
}
puts "clock tree: [llength $macro_pins] macro and [llength $lane_pins] block clock pins taken off [$core_net getName]"

# clock gates among their registers
move_clock_gates $gate_reach
detailed_placement

# clock tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -no_inverters \
    -max_skew $tree_skew -max_sink_slew $sink_slew -sink_clustering_size $leaf_size -apply_ndr none

lassign [tree_nets $core_net] trunk leaves

# Each pool macro gets a clock buffer of its own, fed from the same net as a buffer
# at the foot of the ungated tree, so it is clocked with that buffer's
# registers or clock gates while that buffer keeps its load. Near a macro
# most registers sit behind clock gates, so the buffers that feed the gates
# are candidates too. Of those within reach, the one taken brings the
# arrival, with the wire to the macro at about 1 ps a micron, nearest the
# mean arrival of all candidates.
estimate_parasitics -placement
set candidates [leaf_arrivals $leaves clk_core]
set target [expr {[tcl::mathop::+ {*}[lmap candidate $candidates { lindex $candidate 1 }]] / [llength $candidates]}]
set wire_delay 1.0
set reach 30.0
set near 20.0
set macro_buffer BUFx12f_ASAP7_75t_L

set macro_clocks [dict create]
foreach iterm $macro_pins {
    dict lappend macro_clocks [[$iterm getInst] getName] $iterm
}
set count 0
dict for {name pins} $macro_clocks {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set chosen {}
    set best 1e30
    set nearest {}
    set nearest_distance 1e30
    foreach candidate $candidates {
        lassign $candidate driver arrival
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $candidate
        }
        if {$distance > $reach} continue
        set miss [expr {abs($arrival + $wire_delay * $distance - $target)}]
        if {$miss < $best} {
            set best $miss
            set chosen [list $driver $distance $arrival]
        }
    }
    if {![llength $chosen]} {
        set chosen [list [lindex $nearest 0] $nearest_distance [lindex $nearest 1]]
    }
    lassign $chosen neighbour distance arrival
    set buffer [macro_clock_buffer $macro_buffer $count $neighbour $pins]

    # a buffer for a far macro stands at the macro, so the long wire hangs on the stronger trunk buffer
    if {$distance > $near} {
        $buffer setLocation $x $y
    } else {
        $buffer setLocation {*}[$neighbour getLocation]
    }
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s fed beside %s, %.1f um away, at %.1f ps against %.1f ps" $name \
        [$neighbour getName] $distance $arrival $target]
    incr count
    lappend leaves [[$buffer findITerm Y] getNet]
}

# lane blocks
# The blocks hang on a small tree of their own, so that their pins arrive
# together and early by the blocks' own insertion: a root, and a buffer at
# the middle of each side's four clk pins that drives them. Fed from one net of the register tree, it adds a single load
# there. Hung on the root one by one, the eight long wires had made the
# whole tree 58 ps later.
set insertion [lane_insertion]
estimate_parasitics -placement
set register_times {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set time [clock_arrival [get_pins [$inst getName]/CLK] clk_core slow]
    if {$time ne ""} {
        lappend register_times $time
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set target [expr {$register_mean - $insertion}]
puts [format "clock tree: register mean %.1f ps, lane insertion %.1f ps, so the lane pins aim at %.1f ps" \
    $register_mean $insertion $target]

# The blocks' tree has three stages where the register tree has eight, and
# its wires run 60 to 100 um, so it takes strong SLVT buffers to reach early.
set lane_buffer BUFx16f_ASAP7_75t_SL
proc add_clock_buffer {name x y} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::lane_buffer] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc middle {points} {
    set count [llength $points]
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]]
}

set points {}
foreach pin $lane_pins {
    lassign [$pin getAvgXY] found x y
    lappend points [list $x $y $pin]
}
lassign [middle $points] root_x root_y
set lane_root [add_clock_buffer clock_lane_root $root_x $root_y]
foreach side {west east} {
    set group [lmap point $points {
        if {($side eq "west") != ([lindex $point 0] < $root_x)} continue
        set point
    }]
    lassign [middle $group] side_x side_y
    set branch [add_clock_buffer clock_lane_$side $side_x $side_y]
    [$branch findITerm A] connect [[$lane_root findITerm Y] getNet]
    foreach point $group {
        lassign $point x y pin
        $pin connect [[$branch findITerm Y] getNet]
    }
}

# The feed of the blocks' tree is chosen by measurement: of the eight nets
# of the register tree, and the clock port's own, whose arrival with a wire
# at half a picosecond a micron and 40 ps for the two buffers comes
# nearest the target, the one that brings the blocks' mean arrival nearest.
# The root of the blocks' tree stands beside the driver of its feed, so
# that the long wire to the middle of the pins hangs on the root's own
# output rather than on the feed.
lassign [[[ord::get_db_block] findBTerm clk_core] getFirstPinLocation] found port_x port_y
set candidates [list [list 0.0 $core_net clk_core $port_x $port_y]]
foreach net [concat $trunk $leaves] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[$driver getMaster] getName]]} continue
    set arrival [clock_arrival [get_pins "[$driver getName]/Y"] clk_core slow]
    if {$arrival eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $root_x) + abs($driver_y - $root_y)) / double($dbu)}]
    lappend candidates [list [expr {abs($arrival + 0.5 * $distance + 40.0 - $target)}] $net [$driver getName] \
        $driver_x $driver_y]
}
set input [$lane_root findITerm A]
set best [list 1e30]
foreach entry [lrange [lsort -real -index 0 $candidates] 0 8] {
    lassign $entry rank net name feed_x feed_y
    $input disconnect
    $input connect $net
    $lane_root setLocation $feed_x $feed_y
    estimate_parasitics -placement
    set times [lmap pin $lane_pins { clock_arrival [get_pins "[[$pin getInst] getName]/clk"] clk_core slow }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {abs($mean - $target) < [lindex $best 0]} {
        set best [list [expr {abs($mean - $target)}] $net $name $mean [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times] $feed_x $feed_y]
    }
}
lassign $best miss net name mean earliest latest feed_x feed_y
$input disconnect
$input connect $net
$lane_root setLocation $feed_x $feed_y
puts [format "clock tree: the lane blocks' tree fed from %s, their pins at %.1f to %.1f ps, mean %.1f ps against %.1f ps" \
    $name $earliest $latest $mean $target]

# port registers near the mean arrival
# The ends of the scan chains are on the timed paths of the scan ports, so
# they are held near the mean too.
move_port_registers clk_core {rpl_* ord_* fill_* scan_in* scan_out*}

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

report_tree $out clk_core $macro_pins
report_lanes $out $lane_pins $insertion
file rename -force $out/tree.txt $out/tree_before_repair.txt
file rename -force $out/lanes.txt $out/lanes_before_repair.txt

source flow/tree_repair.tcl

report_tree $out clk_core $macro_pins
report_lanes $out $lane_pins $insertion
source flow/top/paths.tcl
