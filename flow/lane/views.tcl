source flow/lane/settings.tcl
source flow/libraries.tcl

set top $::env(FLOW_TOP)
set platform $::env(FLOW_PLATFORM)
set stage $::env(FLOW_STAGE)
set out $::env(FLOW_OUT)
set view $::env(FLOW_VIEW)
set routed [file exists $stage/$top.spef]

# abstract
# Every routing layer below the supply pin layer is blocked over the whole
# block, so the top routes only M7 and above over it. The pin layer carries
# no blockage, and each shape there must be part of a supply pin, so the top
# can route M7 between the straps.
if {$view eq "abstract"} {
    read_cell_lefs
    read_lef $platform/lef/$lane_macro.lef
    read_db $stage/$top.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
                    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne $supply_pin_layer} continue
                set covered 0
                foreach box $pin_boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    error "[$net getName] has a $supply_pin_layer shape outside its pins at [$shape xMin] [$shape yMin]"
                }
            }
        }
    }

    write_abstract_lef $out/$top.full.lef

    # the blockages are replaced by one rectangle over the die on each layer below the pins
    set dbu [$tech getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [format %.3f [expr {double([$die xMax] - [$die xMin]) / $dbu}]]
    set height [format %.3f [expr {double([$die yMax] - [$die yMin]) / $dbu}]]
    set pin_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
    set blocked {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $pin_level} {
            lappend blocked [$layer getName]
        }
    }
    set input [open $out/$top.full.lef]
    set output [open $out/$top.lef w]
    set obstruction 0
    foreach line [split [string trimright [read $input] \n] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
            continue
        }
        if {$obstruction} {
            if {[regexp {^\s*END\s*$} $line]} {
                set obstruction 0
            }
            continue
        }
        if {[regexp "^END $top\\s*$" $line]} {
            puts $output "  OBS"
            foreach layer $blocked {
                puts $output "    LAYER $layer ;"
                puts $output "      RECT 0.000 0.000 $width $height ;"
            }
            puts $output "  END"
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $out/$top.full.lef
    exit
}

# timing model of one corner
# Each corner has a session of its own with only its own libraries, so that
# no arc of a model comes from another corner.
set corner [string toupper $view]
read_cell_lefs
read_lef $platform/lef/$lane_macro.lef
read_cell_liberty $corner
# the level macro has a typical view only, which stands in at every corner
read_liberty $platform/lib/$lane_macro.lib
read_db $stage/$top.odb

# The constraints are read after the parasitics, because the port budgets
# take their reference pin from the clock arrivals. A placed block has no
# tree and no routes, so its model has an ideal clock and estimated wires.
if {$routed} {
    read_spef $stage/$top.spef
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    read_sdc $::env(FLOW_SDC)
}

write_timing_model -library_name ${top}_$view $out/${top}_$view.lib

# clock insertion at this corner, which the top's tree allows for at the clk pin
with_output_to_variable latency { report_clock_latency -digits 1 }
set file [open $out/work/$view.latency.txt w]
puts $file [format "mean register arrival %.1f ps" [mean_clock_arrival clk]]
puts $file $latency
close $file

# paths of a few ports, to compare with the model
set report [open $out/work/$view.ports.txt w]
foreach port {event_valid[0] event_data[0] completion_valid command_space[0] rst scan_in[0] event_taken command_valid scan_out[0]} {
    set object [get_ports $port]
    set direction [expr {[get_property $object direction] eq "output" ? "-to" : "-from"}]
    foreach delay {max min} {
        with_output_to_variable ::port_text {
            report_checks $direction $object -path_delay $delay -digits 1
        }
        puts $report $::port_text
    }
}
close $report
