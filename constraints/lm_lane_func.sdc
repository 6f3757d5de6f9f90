set period 952

# lane clock, clk_core in the top
create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set lane [at_mean_arrival clk]

# events from dispatch
# The route register stands in the top's west strip and its bus reaches all
# eight lanes, the farthest one across the pool column, about 220 um away.
# In the flat release at five lanes the register and its bus driver took
# 93 ps, and the top gets 250 ps for them at eight. The lane keeps 702 ps
# for the FIFO bypass, the find-first, the issue select and the level table
# claim, whose logic took about 620 ps at placement, since no register may be
# added there.
set_input_delay {*}$lane -max 250 [get_ports {event_valid[*] event_data[*]}]
set_input_delay {*}$lane -min 0 [get_ports {event_valid[*] event_data[*]}]
# the taken flag is a lane register read by the credit counters in dispatch
set_output_delay {*}$lane -max 420 [get_ports event_taken]
set_output_delay {*}$lane -min 0 [get_ports event_taken]

# sequencer, beside the pool column
# The space count and the completion come from sequencer registers in the
# pool column next to the lane's command pins, so the top needs 200 ps for a
# register and a wire of under 90 um. The completion reaches the level table
# entries through most of the lane's issue logic.
set_input_delay {*}$lane -max 200 [get_ports {command_space[*] completion_valid completion[*]}]
set_input_delay {*}$lane -min 0 [get_ports {command_space[*] completion_valid completion[*]}]
# the queue command is a lane register loaded into the sequencer's command queue
set_output_delay {*}$lane -max 380 [get_ports {command_valid command[*]}]
set_output_delay {*}$lane -min 0 [get_ports {command_valid command[*]}]

# synchronous reset
# rst is the inverted output of the core reset synchronizer and fans out to
# every lane and unit of the top, so its tree takes most of the period there.
set_input_delay {*}$lane -max 400 [get_ports rst]
set_input_delay {*}$lane -min 0 [get_ports rst]

# scan chains, 40% of the period outside as at the top
set_input_delay {*}$lane -max [expr {0.4 * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$lane -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$lane -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$lane -min 0 [get_ports {scan_out[*]}]
