set shift_period 10000

# core clock, run at the shift rate
create_clock -name clk_core -period $shift_period [get_ports clk_core]

# fabric clock, run at the shift rate
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan flops select their scan input
# The constant stands on the scan flops' own SE pins and scan_en is left free.
# scan_en also drives the test enable of every clock gate, and the timer passes
# no rising edge through a gate whose test enable is held at one, which would
# leave every register behind a gate unclocked. The gates are timed as in use.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]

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

# every port has 40% of the shift period outside, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set outside [expr {0.4 * $shift_period}]

# replay, strategy and fill streams
set core_inputs [get_ports {rpl_tdata[*] rpl_tvalid ord_tdata[*] ord_tvalid fill_tready}]
set core_outputs [get_ports {rpl_tready ord_tready fill_tdata[*] fill_tvalid}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max $outside $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $outside $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains 0 to 15 on the core clock and chain 16 on the fabric clock
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max $outside $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_input_delay {*}$fabric -max $outside [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -max $outside $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max $outside [get_ports {scan_out[16]}]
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
