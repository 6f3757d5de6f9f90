set core_period 952
set fabric_period 2857

# core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# fabric clock, asynchronous to the core clock
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical view only, so their cells take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# replay stream, west edge
set_input_delay {*}$core -max 430 [get_ports {rpl_tdata[*] rpl_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {rpl_tdata[*] rpl_tvalid}]
set_output_delay {*}$core -max 430 [get_ports rpl_tready]
set_output_delay {*}$core -min 0 [get_ports rpl_tready]

# strategy orders, north edge
set_input_delay {*}$core -max 380 [get_ports {ord_tdata[*] ord_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {ord_tdata[*] ord_tvalid}]
set_output_delay {*}$core -max 380 [get_ports ord_tready]
set_output_delay {*}$core -min 0 [get_ports ord_tready]

# fills, east edge
set_input_delay {*}$core -max 475 [get_ports fill_tready]
set_input_delay {*}$core -min 0 [get_ports fill_tready]
set_output_delay {*}$core -max 475 [get_ports {fill_tdata[*] fill_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {fill_tdata[*] fill_tvalid}]

# AHB-Lite, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1400 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1400 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan ports, chains 0 to 15 on the core clock and chain 16 on the fabric clock
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_input_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max [expr {0.4 * $fabric_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# register bridge crossings
# The request, the acknowledge and the core reset copy each pass a two-stage
# synchronizer, so only their wire is bounded, to one core period.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_cells u_registers.u_request_sync.first_stage*]
# hold between the unrelated clocks is neither met nor missed at a synchronizer
set_false_path -hold -from [get_clocks clk_fabric] -to [get_cells u_registers.u_request_sync.first_stage*]
# the acknowledge and the core reset copy into the fabric side, bounded as the request
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_cells {u_bridge.u_acknowledge_sync.first_stage* u_bridge.u_core_ready_sync.first_stage*}]
# hold between the unrelated clocks is neither met nor missed at a synchronizer
set_false_path -hold -from [get_clocks clk_core] \
    -to [get_cells {u_bridge.u_acknowledge_sync.first_stage* u_bridge.u_core_ready_sync.first_stage*}]
# The address, direction and write data holding registers stay steady from
# before the request rises until the acknowledge returns, so the core side
# samples them at least two core edges after they last changed.
set_max_delay 952 -ignore_clock_latency \
    -from [get_cells {u_bridge.request_address* u_bridge.request_write* u_bridge.request_data*}] -to [get_clocks clk_core]
# the holding registers change only while the core side ignores them, so hold does not apply
set_false_path -hold \
    -from [get_cells {u_bridge.request_address* u_bridge.request_write* u_bridge.request_data*}] -to [get_clocks clk_core]
# The read data holding register stays steady from before the acknowledge
# rises until the fabric side has loaded it.
set_max_delay 952 -ignore_clock_latency -from [get_cells u_registers.response_data*] -to [get_clocks clk_fabric]
# the read data changes only while the fabric side ignores it, so hold does not apply
set_false_path -hold -from [get_cells u_registers.response_data*] -to [get_clocks clk_fabric]

# asynchronous resets
# Both reset pins assert asynchronously and are released through a synchronizer
# in their own domain, so only their reach to the synchronizers is bounded, to
# one core period.
set_max_delay 952 -from [get_ports {rst_core_n rst_fabric_n}] -to [get_cells {u_core_reset_sync.* u_fabric_reset_sync.*}]
# removal is left to the synchronizers' second stages
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}] -to [get_cells {u_core_reset_sync.* u_fabric_reset_sync.*}]

# reset to the stream flags
# rpl_tready, ord_tready and fill_tvalid are gated by the core reset
# synchronizer's output, which rst_core_n clears without a clock, so each flag
# must reach its port within one core period of the pin, less the neighbour's
# share that the output delay gives. The timer follows a register's
# asynchronous clear to its output only with preset and clear arcs enabled.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports {rpl_tready ord_tready fill_tvalid}]
