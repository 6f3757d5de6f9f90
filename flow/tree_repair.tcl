with_file $out/before_repair.txt {
    report_clock_latency -digits 1
    foreach corner {slow fast} {
        report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
    }
    report_tns -min -digits 1
    report_checks -path_delay min -group_path_count 30 -digits 1
}

# timing repair with both corners loaded
# The hold margin covers the extraction after routing, which the placement
# estimate does not see.
repair_timing -setup -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out/$top.odb
write_def $out/$top.def

report_stage $out
