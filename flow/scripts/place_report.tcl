source [file join [file dirname [info script]] cell_summary.tcl]
set reports $::env(REPORTS_DIR)

set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [cell_summary]
close $summary

# worst paths
report_failing_paths -max_count 500 -file $reports/3_place_failing.json
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/3_place_paths.rpt
