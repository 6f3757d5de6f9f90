set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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
# Orders flops along a path that sweeps the core in bands, by rows (west to
# east and back) or by columns (south to north and back). A synchronizer's
# second stage follows its first, so that the first stage feeds nothing but
# the second, and no chain ends on a first stage.
proc sweep {insts direction} {
    set core [$::block getCoreArea]
    set band [expr {round($::scan_band * $::dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {$direction eq "rows"} {
            set row [expr {($y - [$core yMin]) / $band}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        } else {
            set column [expr {($x - [$core xMin]) / $band}]
            lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    foreach inst $order {
        if {![regexp $::sync_first_stage [$inst getName] -> prefix]} continue
        set second ""
        foreach other $order {
            if {[string first "${prefix}.q\$" [$other getName]] == 0} {
                set second $other
            }
        }
        if {$second eq ""} {
            error "synchronizer [$inst getName] has no second stage on its chain"
        }
        set order [lsearch -all -inline -not -exact $order $second]
        set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
    }
    return $order
}

# Joins the flops from the net first to the port, and returns the count.
# Each stage holds the complement of the one before it, as the scan flops
# have QN only.
proc stitch {first members port_name} {
    set previous $first
    foreach inst $members {
        set shift [$inst findITerm SI]
        $shift disconnect
        $shift connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set port [$::block findBTerm $port_name]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dead $old
    return [llength $members]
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
