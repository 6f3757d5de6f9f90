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

# Walks the ungated part of a tree from its root net through buffers only.
# Nets that feed only buffers are the trunk, nets that reach a register or a
# clock gate are leaves.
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

# leaf buffers of a tree, each with its arrival at the slow corner
proc leaf_arrivals {leaves clock} {
    set candidates {}
    foreach net $leaves {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUFx} [[$driver getMaster] getName]]} continue
        set arrival [clock_arrival [get_pins "[$driver getName]/Y"] $clock slow]
        if {$arrival ne ""} {
            lappend candidates [list $driver $arrival]
        }
    }
    return $candidates
}

# a clock buffer of its own for one macro's clock pins, on the feed's input net
proc macro_clock_buffer {master index feed pins} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] clock_macro_buffer_$index]
    set net [odb::dbNet_create $::block clock_macro_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [input_net $feed]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    return $buffer
}

proc clock_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [input_net $driver]
    }
}

# The placer pulls a clock gate toward the logic of its enable, and the
# gated branch then runs back behind it. Each gate farther than reach from
# the middle of its registers is moved onto the register nearest that
# middle, so that the branch is short and the enable path takes the longer
# wire instead.
proc move_clock_gates {reach} {
    set moved 0
    foreach inst [$::block getInsts] {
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
        if {abs($x - $middle_x) + abs($y - $middle_y) < $reach * $::dbu} continue
        set nearest [lindex [lsort -integer -index 0 [lmap sink $sinks {
            lassign [$sink getLocation] sink_x sink_y
            list [expr {round(abs($sink_x - $middle_x) + abs($sink_y - $middle_y))}] $sink
        }]] 0 1]
        $inst setLocation {*}[$nearest getLocation]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "clock tree: $moved clock gates moved among their registers"
}

# The tree builder clusters leaves by place alone, so a port register at the
# edge of a late leaf arrived 28 ps after the mean in the top and 45 ps once
# extracted. Each register on a timed path of the given ports more than
# 15 ps from the mean moves to the leaf of its own gate's branch, within
# reach, whose arrival brings it nearest the mean. A leaf takes moved
# registers only up to the leaf size: two late leaves of the top that took
# 85 and 65 registers put 120 ps of slew on their clock pins at the slow
# corner.
proc move_port_registers {clock ports} {
    global block dbu leaf_size wire_delay
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach inst [$block getInsts] {
        if {![is_register $inst]} continue
        set time [clock_arrival [get_pins [$inst getName]/CLK] $clock slow]
        if {$time ne ""} {
            dict set arrivals [$inst getName] $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set port_aim 15.0
    set port_reach 20.0
    set moved 0
    foreach inst [port_registers $ports] {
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
            set arrival [clock_arrival [get_pins "[$driver getName]/Y"] $clock slow]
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
}

# The trunk gets double width and spacing, so that its delay and coupling
# stay low over the long runs.
proc apply_trunk_rule {trunk leaves} {
    create_ndr -name clock_trunk -width {*2} -spacing {*2}
    foreach net $trunk {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    puts "clock tree: [llength $trunk] trunk nets with the double rule, [llength $leaves] leaf nets"
}
