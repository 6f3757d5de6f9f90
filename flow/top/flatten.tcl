set platform $::env(FLOW_PLATFORM)

# cells and memories by LEF, so that the lane block links as its own netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {R L SL} {
    foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz AO_%sVT_SS_nldm_211120.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
        read_liberty $platform/lib/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/fakeram7_128x64.lib
read_liberty $platform/lib/fakeregfile_128x64.lib

read_verilog $::env(TOP_LANE_NETLIST)
read_verilog $::env(FLOW_FINAL)/$::env(FLOW_TOP).v
link_design $::env(FLOW_TOP)
write_verilog $::env(FLOW_OUT)/$::env(FLOW_TOP)_flat.v
