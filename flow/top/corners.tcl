set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$pool_macro.lef
read_lef $::env(TOP_LANE_LEF)

# both corners stay loaded, so that the repairs see setup at the slow one and hold at the fast one
define_corners slow fast
foreach {corner kit_corner variable} {slow SS TOP_LANE_LIB_SLOW fast FF TOP_LANE_LIB_FAST} {
    foreach vt {R L SL} {
        foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                       AO_%sVT_%s_nldm_211120.lib.gz OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/asap7sc7p5t_[format $group $vt $kit_corner]
        }
    }
    read_liberty -corner $corner $platform/lib/$pool_macro.lib
    read_liberty -corner $corner $platform/lib/fakeregfile_128x64.lib
    if {$::env($variable) ne ""} {
        read_liberty -corner $corner $::env($variable)
    }
}
