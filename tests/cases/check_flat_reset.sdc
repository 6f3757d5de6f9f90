create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
set_input_delay -clock clk -max 400 [get_ports data_in]
set_input_delay -clock clk -min 100 [get_ports data_in]
set_output_delay -clock clk -max 400 [get_ports flag_out]
set_output_delay -clock clk -min 0 [get_ports flag_out]

# reset to the flag
# The synchronizer's output gates flag_out, and rst_n clears it without a
# clock, so the flag must reach its port within one period of the pin.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports flag_out]
