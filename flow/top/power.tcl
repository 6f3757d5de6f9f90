add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.2
# The drop analysis takes each lane block's current in at the middle of each
# of its M7 supply pins, so the top's M8 straps stand 5.4 um apart for each
# net, and one passes within 1.9 um of every such middle. At 21.6 um the
# current ran up to 12 um along a pin to the nearest strap. M8 carries no
# signals, and 1.0 um is the least spacing that straps of this length take.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# pool macros, with the released macro grid
# The core's straps end 0.4 to 0.6 um outside a macro grid, which spans its
# macro and halo. With the placement's halo of 1.08 um they missed the first
# cell row's rail above banks 0 and 2 and below bank 2, whose cells then drew
# their current up to 20 um along the M1 and M2 rails (9.8 mV on VSS). The
# grid's halo is therefore one row in y, so that the core's M5 straps cross
# those rails.
set pool_grid_halo_y 0.27
define_pdn_grid -name pool -voltage_domains CORE -macro -cells $pool_macro \
    -halo [list $macro_halo_x $pool_grid_halo_y $macro_halo_x $pool_grid_halo_y]
add_pdn_stripe -grid pool -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid pool -layer M7 -width 0.544 -spacing 0.16 -pitch 2.7 -offset 0.5
add_pdn_connect -grid pool -layers {M4 M5}
add_pdn_connect -grid pool -layers {M5 M6}
add_pdn_connect -grid pool -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid pool -layers {M7 M8}

# The lane blocks carry their supply on M7 straps, which the top's M8 straps
# cross. Their grid adds only the vias, so the path from M9 down to the
# block's pins stays in the top's share of the drop.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_block
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen
