proc read_cell_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
}

# the cells of every threshold flavour at one PDK corner (SS, TT or FF),
# into a timing corner where one is named
proc read_cell_liberty {kit_corner {corner ""}} {
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt {R L SL} {
        foreach group {INVBUF_%sVT_%s_nldm_220122.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                       AO_%sVT_%s_nldm_211120.lib.gz OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
            read_liberty {*}$option $::platform/lib/asap7sc7p5t_[format $group $vt $kit_corner]
        }
    }
}
