source flow/lane/settings.tcl
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$lane_macro.lef
read_def $::env(FLOW_DEF)

# about 900 pixels along the longer side, which keeps the tall columns outline small
set resolution [expr {max($die_width, $die_height) / 900.0}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
