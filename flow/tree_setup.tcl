set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
read_db $::env(FLOW_PLACE)/$top.odb
read_sdc $::env(FLOW_SDC)
# scan enable stays free in the layout, as at placement
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [split [string trim [read [open $platform/dont_use.txt]]] "\n"]

# The tree keeps to the level's clock layers, and clock wires are estimated
# at M5's resistance, since the platform's 51 ohm/um clock value would size
# the tree for wires almost three times as resistive as the ones it gets.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

if {[info exists ::env(FLOW_PLACE_HOOK)]} {
    source $::env(FLOW_PLACE_HOOK)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
