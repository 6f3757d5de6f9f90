source flow/libraries.tcl
set platform $::env(FLOW_PLATFORM)

read_cell_lefs
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

read_cell_liberty SS
read_liberty $platform/lib/fakeregfile_128x64.lib
read_liberty $platform/lib/fakeram7_128x64.lib
