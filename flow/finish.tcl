set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
read_db $::env(FLOW_ROUTE)/$top.odb
source $platform/setRC.tcl

write_db $out/$top.odb
write_def $out/$top.def

# the netlist leaves out the cells that have no logic
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $out/$top.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef

# read after the parasitics, as sign-off does, since the port budgets take
# their reference pin from the extracted clock arrivals
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]

report_stage $out
