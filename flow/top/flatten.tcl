# cells and memories by LEF, so that the lane block links as its own netlist
source flow/views.tcl

read_verilog $::env(TOP_LANE_NETLIST)
read_verilog $::env(FLOW_FINAL)/$::env(FLOW_TOP).v
link_design $::env(FLOW_TOP)
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP)_flat.v
