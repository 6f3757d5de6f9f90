set shift_period 10000

# lane clock, run at the shift rate
create_clock -name clk -period $shift_period [get_ports clk]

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
# the level macros have a typical view only, so their cells take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port has 40% of the shift period outside, from the mean clock arrival
source /opt/signoff/sdc.tcl
set lane [at_mean_arrival clk]
set outside [expr {0.4 * $shift_period}]

set inputs [get_ports {rst scan_en scan_in[*] event_valid[*] event_data[*] command_space[*] completion_valid completion[*]}]
set outputs [get_ports {scan_out[*] event_taken command_valid command[*]}]
set_input_delay {*}$lane -max $outside $inputs
set_input_delay {*}$lane -min 0 $inputs
set_output_delay {*}$lane -max $outside $outputs
set_output_delay {*}$lane -min 0 $outputs
