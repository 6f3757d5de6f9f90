add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The supply pins are the M7 straps, below the top's M8, so the top's straps
# land on them and the M8 path counts in the top's share of the drop.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut arrays break the via spacing rules on V6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macro grid
# M5 picks up the macros' M4 supply stripes at five times the core pitch, and
# M7 stands four times as dense as in the core, as over the release's lane
# macros.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $lane_macro \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.16 -pitch 2.7 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# A macro grid takes no pins, so its M7 straps are added to the supply pins
# here. The top's straps then land on them as on the core grid's.
set pin_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    set covered {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set added 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $pin_layer} continue
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$box in $covered} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $pin_layer {*}$box
            $bpin setPlacementStatus FIRM
            lappend covered $box
            incr added
        }
    }
    puts "power: $added $supply_pin_layer straps of $name over the macros made supply pins"
}
