set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(FLOW_DEF)

# the ECO's cells, highlighted in the region around them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match $::env(FLOW_ECO_PREFIX)* [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
if {![llength $xs]} {
    error "no cell named $::env(FLOW_ECO_PREFIX)*"
}
set margin [expr {8 * $dbu}]
set die [$block getDieArea]
set area [list [expr {double(max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)) / $dbu}] \
    [expr {double(max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)) / $dbu}] \
    [expr {double(min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)) / $dbu}] \
    [expr {double(min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)) / $dbu}]]
gui::select Inst $::env(FLOW_ECO_PREFIX)* "" "" 0 -1
save_image -area $area -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $::env(FLOW_IMAGE)
exit
