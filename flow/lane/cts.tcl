source flow/lane/settings.tcl
source flow/corners.tcl
source flow/lane/reports.tcl

set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
read_db $::env(FLOW_PLACE)/$top.odb
read_sdc $::env(FLOW_SDC)
# scan enable stays free in the layout, as in placement
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [split [string trim [read [open $platform/dont_use.txt]]] "\n"]

# The tree keeps to M4 to M6, and clock wires are estimated at M5's
# resistance, since the platform's 51 ohm/um clock value would size the tree
# for wires almost three times as resistive as the ones it gets.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

if {[info exists ::env(FLOW_PLACE_HOOK)]} {
    source $::env(FLOW_PLACE_HOOK)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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
# A gate that the placer pulled toward the logic of its enable is moved onto
# the register nearest the middle of its own registers, so that its gated
# branch stays short. The enable path takes the longer wire instead.
set gate_reach 8.0
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {![llength $sinks]} continue
    set middle_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex [$sink getLocation] 0 }]] / [llength $sinks]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex [$sink getLocation] 1 }]] / [llength $sinks]}]
    lassign [$inst getLocation] x y
    if {abs($x - $middle_x) + abs($y - $middle_y) < $gate_reach * $dbu} continue
    set nearest [lindex [lsort -integer -index 0 [lmap sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        list [expr {round(abs($sink_x - $middle_x) + abs($sink_y - $middle_y))}] $sink
    }]] 0 1]
    $inst setLocation {*}[$nearest getLocation]
    $inst setPlacementStatus PLACED
    incr gates_moved
}
puts "clock tree: $gates_moved clock gates moved among their registers"
detailed_placement

# clock tree
# Sign-off holds every clock pin to 60 ps of slew at the typical corner, and
# the release's leaves of 32 registers held to 84 ps at the slow corner met it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_skew 25
set sink_slew 84
set leaf_size 32
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -no_inverters \
    -max_skew $tree_skew -max_sink_slew $sink_slew -sink_clustering_size $leaf_size -apply_ndr none

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the ungated nets of the tree below a root, through buffers only
proc tree_nets {root} {
    set trunk {}
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set buffers 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
                incr buffers
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        } elseif {$buffers} {
            lappend trunk $net
        }
    }
    return [list $trunk $leaves]
}

lassign [tree_nets $clock_net] trunk leaves

# Each macro gets a clock buffer of its own, fed from the same net as a leaf
# buffer, so that its two clock pins arrive with that leaf's registers. Of
# the leaf buffers within reach of the macro's clock pins, the one taken
# brings the arrival, with about 1 ps a micron of wire, nearest the mean.
estimate_parasitics -placement
set candidates {}
foreach net $leaves {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[$driver getMaster] getName]]} continue
    set arrival [clock_arrival [get_pins "[$driver getName]/Y"] clk slow]
    if {$arrival ne ""} {
        lappend candidates [list $driver $arrival]
    }
}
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
    set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] clock_macro_buffer_$count]
    set net [odb::dbNet_create $block clock_macro_net_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [input_net $neighbour]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    # at the macro's clock pins, so the long wire hangs on the leaf's stronger driver
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s fed beside %s, %.1f um away, at %.1f ps against %.1f ps" $name \
        [$neighbour getName] $distance $arrival $target]
    incr count
    lappend leaves $net
}

# port registers near the mean arrival
# Each register on a timed path of a port more than 15 ps from the mean moves
# to the leaf, within reach, whose arrival brings it nearest the mean. A leaf
# takes moved registers only up to the leaf size.
proc clock_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [input_net $driver]
    }
}

estimate_parasitics -placement
set arrivals [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set time [clock_arrival [get_pins [$inst getName]/CLK] clk slow]
    if {$time ne ""} {
        dict set arrivals [$inst getName] $time
    }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set port_aim 15.0
set port_reach 20.0
set moved 0
foreach inst [port_registers {event_* command* completion* scan_in* scan_out*}] {
    if {![dict exists $arrivals [$inst getName]]} continue
    set offset [expr {[dict get $arrivals [$inst getName]] - $mean}]
    if {abs($offset) <= $port_aim} continue
    set clock_pin [$inst findITerm CLK]
    lassign [tree_nets [clock_root [$clock_pin getNet]]] branch_trunk branch_leaves
    lassign [$inst getLocation] x y
    set best [list [expr {abs($offset)}] NULL $offset]
    foreach net $branch_leaves {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUFx} [[$driver getMaster] getName]]} continue
        set load [llength [lmap iterm [$net getITerms] { if {[is_register [$iterm getInst]]} { set iterm } else continue }]]
        if {$load == 0 || $load >= $leaf_size} continue
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance > $port_reach} continue
        set arrival [clock_arrival [get_pins "[$driver getName]/Y"] clk slow]
        if {$arrival eq ""} continue
        set predicted [expr {$arrival + $wire_delay * $distance - $mean}]
        if {abs($predicted) < [lindex $best 0] - 5.0} {
            set best [list [expr {abs($predicted)}] $net $predicted]
        }
    }
    if {[lindex $best 1] eq "NULL"} continue
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    puts [format "clock tree: port register %s moved from %+.1f ps to about %+.1f ps on %s" [$inst getName] $offset \
        [lindex $best 2] [[lindex $best 1] getName]]
    incr moved
}
puts "clock tree: $moved port registers moved to another leaf"

# The trunk gets double width and spacing, to keep its delay and coupling low.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock tree: [llength $trunk] trunk nets with the double rule, [llength $leaves] leaf nets"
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
with_file $out/before_repair.txt {
    report_clock_latency -digits 1
    foreach corner {slow fast} {
        report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
    }
    report_tns -min -digits 1
    report_checks -path_delay min -group_path_count 30 -digits 1
}

# timing repair with both corners loaded
repair_timing -setup -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/$top.odb
write_def $out/$top.def

report_stage $out
report_lane_tree $out clk
report_lane_paths $out slow
