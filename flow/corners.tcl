source flow/libraries.tcl
set platform $::env(FLOW_PLATFORM)

read_cell_lefs
read_lef $platform/lef/$lane_macro.lef
read_lef $platform/lef/$pool_macro.lef

# Both corners stay loaded, so that the repairs after the tree see setup at
# the slow one and hold at the fast one together. The SRAM macros have a
# typical view only, which serves both.
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    read_cell_liberty $kit_corner $corner
    read_liberty -corner $corner $platform/lib/$lane_macro.lib
    read_liberty -corner $corner $platform/lib/$pool_macro.lib
}
