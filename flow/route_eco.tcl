set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
read_db $::env(FLOW_ROUTE)/$top.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc read_violations {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set violations {}
    foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        lappend violations [string map {\\ ""} [string trim $sources]]
    }
    return $violations
}

set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set violations [read_violations $::env(FLOW_ROUTE)/drc.rpt]
puts "route repair: [llength $violations] violations from the detailed route"

# The violations that the router leaves are pin-access faults at one cell:
# rerouting the same nets gives the same wires. Each cell named in a
# violation moves four sites along its row, and its nets and the nets named
# are routed again. A second round follows if the first leaves any.
set site_step [expr {4 * round($site_width * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set rounds 3
for {set round 1} {$round <= $rounds && [llength $violations]} {incr round} {
    set nets {}
    set moved {}
    remove_fillers
    global_route -start_incremental
    foreach sources $violations {
        foreach source $sources {
            lassign [split $source :] kind name
            if {$kind eq "net"} {
                lappend nets $name
            } elseif {$kind eq "inst"} {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [lsearch -exact $moved $name] >= 0} continue
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$x + $round * $site_step}] $y
                $inst setPlacementStatus PLACED
                lappend moved $name
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                        lappend nets [[$iterm getNet] getName]
                    }
                }
            }
        }
    }
    detailed_placement
    check_placement -verbose
    filler_placement $fillers
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set nets [lsort -unique $nets]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "route repair: round $round moved [llength $moved] cells and reroutes [llength $nets] nets"
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1
    set violations [read_violations $out/drc.rpt]
    puts "route repair: [llength $violations] violations after round $round"
}
if {![file exists $out/drc.rpt]} {
    file copy -force $::env(FLOW_ROUTE)/drc.rpt $out/drc.rpt
}

write_db $out/$top.odb
write_def $out/$top.def
