set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$pool_macro.lef
read_lef $::env(TOP_LANE_LEF)

foreach vt {R L SL} {
    foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz AO_%sVT_SS_nldm_211120.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
        read_liberty $platform/lib/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/$pool_macro.lib
# the lanes' own macros, which the constraints derate with the pool macros
read_liberty $platform/lib/fakeregfile_128x64.lib
# the lane block is timed by its own slow view once it has one
if {$::env(TOP_LANE_LIB_SLOW) ne ""} {
    read_liberty $::env(TOP_LANE_LIB_SLOW)
}
