set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# a net that only a removed port read, and the buffers and ties that drove it
proc remove_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match [string map {%s *} $scan_flop_master] [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {[lsearch -exact $scan_clocks $clock] < 0} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
}

# Flops are ordered along a path that sweeps the core in bands, west to east
# and back, and each clock's path is cut into its chains of equal length.
set core [$block getCoreArea]
set band [expr {round($scan_band * $dbu)}]
set chain 0
set lengths {}
foreach clock $scan_clocks count $scan_chain_counts {
    set keyed {}
    foreach inst [dict get $domains $clock] {
        lassign [$inst getLocation] x y
        set row [expr {($y - [$core yMin]) / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

    # A synchronizer's second stage follows its first, so that the first stage
    # feeds nothing but the second, and no chain ends on a first stage.
    foreach inst $order {
        set name [$inst getName]
        if {![regexp $sync_first_stage $name -> prefix]} continue
        set second ""
        foreach other $order {
            if {[string first "${prefix}.q\$" [$other getName]] == 0} {
                set second $other
            }
        }
        if {$second eq ""} {
            error "synchronizer $name has no second stage on its chain"
        }
        set order [lsearch -all -inline -not -exact $order $second]
        set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
    }

    set size [expr {([llength $order] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set previous [$scan_in getNet]
        foreach inst $members {
            set shift [$inst findITerm SI]
            $shift disconnect
            $shift connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # each stage holds the complement of the one before it, as the scan flops have QN only
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        remove_dead $old
        lappend lengths [llength $members]
        incr chain
    }
}

puts "scan: $chain chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
