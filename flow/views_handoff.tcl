source flow/settings.tcl

set top $::env(FLOW_TOP)
set platform $::env(FLOW_PLATFORM)
set final $::env(FLOW_FINAL)
set out $::env(FLOW_OUT)
set view $::env(FLOW_VIEW)

# abstract
# The die is blocked on every routing layer under the supply pins, M8 too,
# because its straps are no pins and the chip must not cross them. The pin
# layer carries no blockage, so each shape there must be part of a pin.
if {$view eq "abstract"} {
    read_db $final/$top.odb
    set block [ord::get_db_block]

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
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $supply_pin_layer} continue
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

    write_abstract_lef -bloat_occupied_layers $out/$top.full.lef

    set tech [ord::get_db_tech]
    set pin_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
    set blocked {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $pin_level} {
            lappend blocked [$layer getName]
        }
    }

    # blockages of the routing layers only
    set input [open $out/$top.full.lef]
    set output [open $out/$top.lef w]
    set obstruction 0
    set keep 1
    foreach line [split [string trimright [read $input] \n] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
            set obstruction 0
            set keep 1
        } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keep [expr {$layer in $blocked}]
        }
        if {$keep} {
            puts $output $line
        }
    }
    close $input
    close $output
    file delete $out/$top.full.lef
    exit
}

# libraries of one corner
# Each corner has a session of its own with only its own libraries, so that
# no arc of a model comes from another corner. A fast model that took the
# slow clock-to-output would hide hold misses at the chip level.
set corner [string toupper $view]
foreach vt {R L SL} {
    foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                   AO_%sVT_%s_nldm_211120.lib.gz OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
        read_liberty $platform/lib/asap7sc7p5t_[format $group $vt $corner]
    }
}
# the SRAM macros have a typical view only, which stands in at every corner
read_liberty $platform/lib/$lane_macro.lib
read_liberty $platform/lib/$pool_macro.lib

read_db $final/$top.odb
read_spef $final/$top.spef

# The constraints are read after the parasitics, because the port budgets
# take their reference pin from the extracted clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$view $out/${top}_$view.lib

# paths of a few ports, to compare with the model
set ports {rpl_tready ord_tready fill_tvalid fill_tdata[0] fill_tdata[255] ahb_hreadyout ahb_hrdata[0] scan_out[0]
           rpl_tvalid rpl_tdata[0] ord_tvalid ord_tdata[127] fill_tready ahb_hsel ahb_hsize[0] ahb_hwdata[31] scan_in[0]}
set report [open $::env(FLOW_WORK)/$view.ports.txt w]
foreach port $ports {
    set object [get_ports $port]
    set direction [expr {[get_property $object direction] eq "output" ? "-to" : "-from"}]
    foreach delay {max min} {
        with_output_to_variable ::port_text {
            report_checks $direction $object -path_delay $delay -fields {slew cap} -digits 2
        }
        puts $report $::port_text
    }
}
close $report
