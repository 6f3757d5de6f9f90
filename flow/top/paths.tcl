# worst paths by group, for the record of each placement
set out $::env(FLOW_OUT)
set lanes [get_cells -quiet {lane[*].u_lane}]
set groups [list \
    merge [list -from [get_cells u_shadow.sequencers*] -to [get_cells u_merge.*]] \
    pool_banks [list -from [get_cells u_shadow.sequencers*] -to [get_cells u_shadow.banks*]] \
    bank_reads [list -from [get_cells u_shadow.banks*] -to [get_cells u_shadow.sequencers*]] \
    lane_inputs [list -from [get_cells u_dispatch.*] -to $lanes] \
    far_lanes [list -from [get_cells u_dispatch.*] -to [get_cells -quiet {lane[3].u_lane lane[7].u_lane}]] \
    lane_outputs [list -from $lanes] \
]
with_file $out/paths.txt {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    foreach {name arguments} $groups {
        puts "group $name"
        report_checks -path_delay max {*}$arguments -fields {input_pin fanout cap slew} -digits 1
    }
}
puts $::report_text
