set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $::env(TOP_LANE_LEF)
read_def $::env(FLOW_DEF)

# the supply straps would hide the placement
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)

# routing demand by placement alone, where a congestion map is asked for
if {[info exists ::env(FLOW_HEATMAP)]} {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(FLOW_HEATMAP)
}
