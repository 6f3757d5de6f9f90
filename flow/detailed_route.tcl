# Detailed routing takes most of the run, so it starts only with setup within
# a few picoseconds of closing, which the extraction and the route repair
# stage then improve. In the top the dispatch credit paths stood at -25.6 ps
# here and met setup once routed and repaired.
set setup_tolerance -30
if {$setup < $setup_tolerance} {
    error [format "setup misses by %.1f ps at global route, beyond %d ps" $setup $setup_tolerance]
}

# detailed route
# Without a time limit the router stops after its first rounds on a dense
# block, so it gets one and keeps restarting while the count falls.
set route_seconds 1800
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1 \
    -droute_time_limit $route_seconds
with_file $out/antenna.txt {
    check_antennas -verbose
}

# fill and supply connections
# each threshold flavour has its own implant, so its rows take fill of the same flavour
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# The router's patches are lost to the extraction, so the database is written first.
write_db $out/$top.odb
write_def $out/$top.def

# a route with faults is still timed, so that its paths can be read
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/$top.spef
read_spef $out/$top.spef
report_wire_length -summary
report_stage $out
