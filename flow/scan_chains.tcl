source flow/scan_flops.tcl

# Each clock's flops are swept in rows, and its path is cut into its chains
# of equal length.
set chain 0
set lengths {}
foreach clock $scan_clocks count $scan_chain_counts {
    set order [sweep [dict get $domains $clock] rows]
    set size [expr {([llength $order] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        lappend lengths [stitch [$scan_in getNet] $members "scan_out\[$chain\]"]
        incr chain
    }
}

puts "scan: $chain chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
