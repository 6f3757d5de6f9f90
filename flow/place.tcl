read_db $::env(FLOW_FLOORPLAN)/$::env(FLOW_TOP).odb

read_sdc $::env(FLOW_SDC)
# Scan enable is left free in the layout, so that the shift paths get hold
# repair and its net a buffer tree from the electrical repair. It changes only
# while the clocks are stopped between shift and capture, so its own paths are
# not timed here. The modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [split [string trim [read [open $platform/dont_use.txt]]] "\n"]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[info exists ::env(FLOW_PLACE_HOOK)]} {
    source $::env(FLOW_PLACE_HOOK)
}

# global placement, timing driven with ideal clocks
global_placement -timing_driven -density $place_density

# chains stitched by place, then the placement refined for the new wires
source $scan_chains
global_placement -timing_driven -density $place_density_incremental -incremental

# every port meets a buffer of its own, as the top expects of a hardened block
buffer_ports -inputs -outputs

# The port buffering leaves out a port that already meets a buffer, and the
# global placement's repair may have put one there, which the later repairs
# can take out again (rst_core_n met its reset synchronizer directly in one
# layout of the top). So every signal port that does not meet a port buffer
# alone gets one here, named as the port buffering names its own. Ports
# without loads and constant outputs need none.
set port_buffer HB1xp67_ASAP7_75t_SL
set block [ord::get_db_block]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
    set iterm [lindex [$net getITerms] 0]
    if {[llength [$net getITerms]] == 1 && [regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]]} continue
    if {[get_property $port direction] eq "input"} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets $name] -buffer_name input -net_name $name
    } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
        insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name output -net_name $name
    } else {
        continue
    }
    puts "port $name met no port buffer: one inserted"
}

# The later repairs may take a port buffer out where its path has slack to
# spare (rst_fabric_n lost its own at the top), so the nets between the ports
# and their buffers are held. The buffers can still be sized.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {[string match {input[0-9]*} [[$iterm getInst] getName]] || [string match {output[0-9]*} [[$iterm getInst] getName]]} {
            lappend port_nets [$net getName]
        }
    }
}
set_dont_touch [get_nets [lsort -unique $port_nets]]
estimate_parasitics -placement

# electrical repair, then setup repair on the legal placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# the setup repair can leave slews over the limit on the nets it has changed
repair_design
detailed_placement
check_placement -verbose
