source flow/settings.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/reports.tcl

read_db $::env(FLOW_PLACE)/$::env(FLOW_TOP).odb
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# a quarter of every layer is held back for pin access and vias, as in the released route
set_global_routing_layer_adjustment $signal_layers 0.25

set out $::env(FLOW_OUT)
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

estimate_parasitics -global_routing
source flow/top/paths.tcl
