# parasitics at both corners
# The SPEF is read again for each corner, because a single read for all corners leaves the fast
# corner's hold a few picoseconds off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] cell_summary.tcl]
set reports $::env(REPORTS_DIR)

set summary [open $reports/6_final_summary.rpt w]
foreach corner $::env(CORNERS) {
    puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
    puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -scene $corner]]
    puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
puts $summary [cell_summary]
close $summary

file delete $reports/6_clock_tree.rpt
foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner -digits 1 >> $reports/6_clock_tree.rpt
    report_clock_skew -scenes $corner -digits 1 >> $reports/6_clock_tree.rpt
}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/6_hold_paths.rpt
report_failing_paths -max_count 500 -file $reports/6_failing.json
