source flow/libraries.tcl
set platform $::env(FLOW_PLATFORM)

read_cell_lefs
read_lef $platform/lef/$pool_macro.lef
read_lef $::env(TOP_LANE_LEF)

read_cell_liberty SS
read_liberty $platform/lib/$pool_macro.lib
# the lanes' own macros, which the constraints derate with the pool macros
read_liberty $platform/lib/fakeregfile_128x64.lib
# the lane block is timed by its own slow view once it has one
if {$::env(TOP_LANE_LIB_SLOW) ne ""} {
    read_liberty $::env(TOP_LANE_LIB_SLOW)
}
