source flow/scan_flops.tcl

# Core chains: the RTL runs scan_in[2k+j] through lane k's own chain j to
# its scan_out[j]. The top's core flops, swept in columns, follow each
# lane's segment in equal shares, and the chains are taken west to east by
# where their lane's scan_out pin stands, so that each takes the share of the
# sweep nearest it.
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
set order [sweep [dict get $domains clk_core] columns]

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
set fabric [sweep [dict get $domains clk_fabric] columns]
set scan_in [$block findBTerm "scan_in\[16\]"]
if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[16\]"]
}
lappend lengths [stitch [$scan_in getNet] $fabric "scan_out\[16\]"]
puts "scan: 17 chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops of the top behind the lanes' own"
