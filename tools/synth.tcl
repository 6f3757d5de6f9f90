set platform $env(FLOW_PLATFORM)
set top $env(FLOW_TOP)
set out $env(FLOW_SYNTH_DIR)

# slow corner, threshold flavours in the order of FLOW_SYNTH_VTS
foreach vt $env(FLOW_SYNTH_VTS) {
    foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz AO_%sVT_SS_nldm_211120.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
        read_liberty $platform/lib/asap7sc7p5t_[format $group $vt]
    }
}

# the macros come last, as their Liberty is in ns and the first file sets the units
read_liberty $platform/lib/fakeregfile_128x64.lib
read_liberty $platform/lib/fakeram7_128x64.lib
# hardened blocks of the level below, by their slow views
set blocks {}
if {[info exists env(FLOW_BLOCKS)]} {
    set blocks $env(FLOW_BLOCKS)
}
# a trial before the block has views takes it without timing
foreach {block lib lef} $blocks {
    if {$lib ne ""} {
        read_liberty $lib
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $env(FLOW_SYNTH_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach {block lib lef} $blocks {
    if {$lef ne ""} {
        read_lef $lef
    }
}
flow_source $platform/setRC.tcl

# cells
set barred [split [string trim [read [open $platform/dont_use.txt]]] "\n"]
# DFFHQx4 has Q where its scan twin has QN, and scan flops go in after the floorplan
lappend barred DFFHQx4_ASAP7_75t_* DFFLQ* SDF*
set_dont_use $barred

# registers stay by name, in their own polarity, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the lanes stay whole so that placement can hold each one to its own region
if {[info exists env(FLOW_KEEP_MODULES)] && $env(FLOW_KEEP_MODULES) ne ""} {
    set_keep_hierarchy -in_place $env(FLOW_KEEP_MODULES)
}

set options {}
if {[info exists env(FLOW_LANES)] && $env(FLOW_LANES) ne ""} {
    lappend options -parameter LANES=$env(FLOW_LANES)
}
foreach {block lib lef} $blocks {
    lappend options -blackbox $block
}
read_rtl -top $top {*}$options {*}$env(FLOW_SOURCES)
set_thread_count $env(FLOW_THREADS)
read_sdc -read_dir /opt/signoff $env(FLOW_SDC)
# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken to reach the registers with no tree in front of them.
set_clock_latency 0 [all_clocks]

synthesize -effort $env(FLOW_SYNTH_EFFORT)

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist -flat -paths $out/$top.v

# instance counts, and logic cells without buffers and ties
set instances [llength [get_cells *]]
set buffers [llength [get_cells * -filter "is_buffer == true"]]
set ties [llength [get_cells * -filter "ref_name =~ TIE*"]]
set registers [llength [all_registers -cells]]
set macros [llength [get_cells * -filter "is_macro == true"]]
set block_count 0
foreach {block lib lef} $blocks {
    incr block_count [llength [get_cells * -filter "ref_name == $block"]]
}
set file [open $out/counts.txt w]
if {[info exists env(FLOW_LANES)]} {
    puts $file "lanes $env(FLOW_LANES)"
}
puts $file "instances $instances"
puts $file "buffers $buffers"
puts $file "ties $ties"
puts $file "logic_cells [expr {$instances - $buffers - $ties}]"
puts $file "registers $registers"
puts $file "macros $macros"
puts $file "blocks $block_count"
close $file
