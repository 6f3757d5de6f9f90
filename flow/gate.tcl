# landing gate
# What the routed block must not carry, counted for the gate check: the
# constraints' misses, unrouted nets, unconnected supplies, macros out of
# place and the worst slack.
set block [ord::get_db_block]
with_output_to_variable setup_messages { check_setup -verbose }
set gate [open $out/gate.txt w]
set unmatched {}
foreach line [split $sdc_messages "\n"] {
    if {[regexp {^\[WARNING STA-[0-9]+\].* not found} $line]} {
        lappend unmatched [string map {" " _} $line]
    }
}
puts $gate "unmatched_constraints [llength $unmatched] [join $unmatched { }]"
foreach line [split $setup_messages "\n"] {
    if {[string trim $line] ne ""} {
        puts $gate "check_setup [string trim $line]"
    }
}

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts $gate "unrouted_nets [llength $unrouted] [lrange $unrouted 0 19]"

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts $gate "unconnected_supplies [llength $floating] [lrange $floating 0 19]"

set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set misplaced {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misplaced [$inst getName]
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend misplaced "[$inst getName]+[$other getName]"
        }
    }
}
puts $gate "macros [llength $macros]"
puts $gate "illegal_macros [llength $misplaced] $misplaced"
with_output_to_variable electrical_text { report_check_types -max_slew -max_capacitance -violators }
puts $gate "electrical_violations [regexp -all {VIOLATED} $electrical_text]"
puts $gate [format "setup_slack_ps %.1f" [worst_slack -max]]
puts $gate [format "hold_slack_ps %.1f" [worst_slack -min]]
close $gate
