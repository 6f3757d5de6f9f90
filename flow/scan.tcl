set db [ord::get_db]
set block [ord::get_db_block]

# The scan flops have two more pins than the plain ones, so each flop is
# rebuilt under its own name, in its own group, rather than swapped in place.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp "^$scan_flop_pattern\$" [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster [format $scan_flop_master $drive $vt]] $name]
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable

    # until the chains are stitched, each flop shifts its own output back in
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_loop"]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops"
