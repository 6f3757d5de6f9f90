source flow/settings.tcl
source flow/views.tcl

read_db $::env(FLOW_PLACE)/$::env(FLOW_TOP).odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# A quarter of every layer is held back, as the detailed router needs room
# for pin access and vias that the gcell grid does not see.
set_global_routing_layer_adjustment $signal_layers 0.25

set out $::env(FLOW_OUT)
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/$::env(FLOW_TOP).guide

estimate_parasitics -global_routing
with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -digits 1
}
puts $summary
