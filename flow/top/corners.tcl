source flow/libraries.tcl
set platform $::env(FLOW_PLATFORM)

read_cell_lefs
read_lef $platform/lef/$pool_macro.lef
read_lef $::env(TOP_LANE_LEF)

# both corners stay loaded, so that the repairs see setup at the slow one and hold at the fast one
define_corners slow fast
foreach {corner kit_corner variable} {slow SS TOP_LANE_LIB_SLOW fast FF TOP_LANE_LIB_FAST} {
    read_cell_liberty $kit_corner $corner
    read_liberty -corner $corner $platform/lib/$pool_macro.lib
    read_liberty -corner $corner $platform/lib/fakeregfile_128x64.lib
    if {$::env($variable) ne ""} {
        read_liberty -corner $corner $::env($variable)
    }
}
