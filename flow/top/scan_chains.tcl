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

# the top's own scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match [string map {%s *} $scan_flop_master] [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {[lsearch -exact $scan_clocks $clock] < 0} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
}

# Flops are ordered along a path that sweeps the core in columns, south to
# north and back, west to east, so that each core chain takes a piece of
# the die. A synchronizer's second stage follows its first.
proc sweep {insts} {
    set core [$::block getCoreArea]
    set band [expr {round($::scan_band * $::dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {($x - [$core xMin]) / $band}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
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

# joins the flops from the net first to the port, and returns the count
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

# Core chains: the RTL runs scan_in[2k+j] through lane k's own chain j to
# its scan_out[j]. The top's core flops follow each lane's segment, in equal
# shares, and the chains are taken west to east by where their lane's
# scan_out pin stands, so that each takes the share of the sweep nearest it.
# The placement may have buffered the nets between the lanes' chain outputs
# and the ports, so the chains start at the lanes' own pins.
set lane_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_block} continue
    regexp $lane_pattern [string map {\\ {}} [$inst getName]] -> lane
    foreach segment {0 1} {
        set pin [$inst findITerm "scan_out\[$segment\]"]
        lassign [$pin getAvgXY] found x y
        lappend lane_outputs [list [expr {2 * $lane + $segment}] $x [$pin getNet]]
    }
}
if {[llength $lane_outputs] != 16} {
    error "found [llength $lane_outputs] lane chain outputs"
}
set order [sweep [dict get $domains clk_core]]

# shares of the sweep, none ending on a synchronizer's first stage
set bounds [list 0]
for {set part 1} {$part < 16} {incr part} {
    set bound [expr {$part * [llength $order] / 16}]
    while {[regexp $sync_first_stage [[lindex $order [expr {$bound - 1}]] getName]]} {
        incr bound
    }
    lappend bounds $bound
}
lappend bounds [llength $order]

set lengths {}
set part 0
foreach entry [lsort -integer -index 1 $lane_outputs] {
    lassign $entry chain x net
    # the lane's output keeps its net, which loses the port's name
    $net rename "lane_scan_out_$chain"
    set members [lrange $order [lindex $bounds $part] [expr {[lindex $bounds [expr {$part + 1}]] - 1}]]
    lappend lengths [stitch $net $members "scan_out\[$chain\]"]
    incr part
}

# chain 16 holds the fabric flops, from scan_in[16]
set fabric [sweep [dict get $domains clk_fabric]]
set scan_in [$block findBTerm "scan_in\[16\]"]
if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[16\]"]
}
lappend lengths [stitch [$scan_in getNet] $fabric "scan_out\[16\]"]
puts "scan: 17 chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops of the top behind the lanes' own"
