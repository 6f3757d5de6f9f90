set platform $::env(CHECK_PLATFORM)
set out $::env(CHECK_OUT)
set supply_volts 0.7

# views at the typical corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $::env(CHECK_LANE_LEF)
foreach vt {R L SL} {
    foreach group {INVBUF_%sVT_TT_nldm_220122.lib.gz SIMPLE_%sVT_TT_nldm_211120.lib.gz AO_%sVT_TT_nldm_211120.lib.gz
                   OA_%sVT_TT_nldm_211120.lib.gz SEQ_%sVT_TT_nldm_220123.lib} {
        read_liberty $platform/lib/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $platform/lib/fakeram7_128x64.lib
read_liberty $::env(CHECK_LANE_LIB)
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# sheet resistance of each layer
# The kit's layer resistances are given per micron of a minimum-width wire,
# so each is multiplied by that width. M8 and M9 have none and take M7's.
set tech [ord::get_db_tech]
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set sheet [dict create]
foreach {match layer resistance} [regexp -all -inline {set_layer_rc -layer (M\d) -resistance (\S+)} $rc_text] {
    set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
    dict set sheet $layer [expr {$resistance * 1000.0 * $width}]
}
foreach layer {M8 M9} {
    dict set sheet $layer [dict get $sheet M7]
}
dict for {layer ohms} $sheet {
    [$tech findLayer $layer] setResistance $ohms
}
foreach {match via resistance} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} $rc_text] {
    [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
}
if {[$tech findLayer V9] ne "NULL" && [[$tech findLayer V9] getResistance] == 0} {
    [$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]
}

# loads
# The top's cells take their power from a uniform activity, the pool macros
# the release's workload figure with the specification's 1.0 mW added, and
# each lane block the power of the lane's own sign-off run, which its
# Liberty does not carry.
set_power_activity -global -activity $::env(CHECK_ACTIVITY)
set block [ord::get_db_block]
set lane_watts [expr {$::env(CHECK_LANE_MW) / 1000.0}]
set pool_watts [expr {$::env(CHECK_POOL_MW) / 1000.0}]
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lm_lane"} {
        psm::set_inst_power $inst [sta::cmd_scene] $lane_watts
        lappend lanes $inst
    } elseif {$master eq "fakeram7_128x64"} {
        psm::set_inst_power $inst [sta::cmd_scene] $pool_watts
    }
}
report_power > $out/power.rpt

# Fill, tap and decap cells draw no current, and the sign-off judges only the
# cells with signal pins and the macros, so the others are left out here too.
set judged [dict create]
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            dict set judged [string map {\\ {}} [$inst getName]] 1
            break
        }
    }
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Each net is fed over its pins, the M9 straps, as the sign-off feeds the block.
set report [open $out/drop.txt w]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv

    # the worst drop over the judged instances, and at the lane blocks' supply pins
    set worst 0.0
    set worst_at ""
    set lane_worst [dict create]
    set nodes [open $out/$net.voltage.csv]
    gets $nodes header
    while {[gets $nodes line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        if {$volts eq "" || ![dict exists $judged [string map {\\ {}} $name]]} continue
        set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at "$name ($x, $y)"
        }
        if {[regexp {^lane\[\d+\]\.u_lane$} [string map {\\ {}} $name]]} {
            set name [string map {\\ {}} $name]
            if {![dict exists $lane_worst $name] || $drop > [dict get $lane_worst $name]} {
                dict set lane_worst $name $drop
            }
        }
    }
    close $nodes
    puts $report [format "%s worst %.3f mV %.3f%% at %s" $net [expr {$worst * 1000}] [expr {$worst / $supply_volts * 100}] $worst_at]
    foreach inst $lanes {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $lane_worst $name]} {
            puts $report "$net $name no supply terminal in the drop map"
            continue
        }
        set drop [dict get $lane_worst $name]
        puts $report [format "%s %s %.3f mV %.3f%%" $net $name [expr {$drop * 1000}] [expr {$drop / $supply_volts * 100}]]
    }
}
close $report
puts "done"
