set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$lane_macro.lef
read_lef $platform/lef/$pool_macro.lef

# Both corners stay loaded, so that the repairs after the tree see setup at
# the slow one and hold at the fast one together. The SRAM macros have a
# typical view only, which serves both.
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    foreach vt {R L SL} {
        foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                       AO_%sVT_%s_nldm_211120.lib.gz OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/asap7sc7p5t_[format $group $vt $kit_corner]
        }
    }
    read_liberty -corner $corner $platform/lib/$lane_macro.lib
    read_liberty -corner $corner $platform/lib/$pool_macro.lib
}
