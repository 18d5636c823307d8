# parasitics at both corners
# The SPEF is read again for each corner, because a single read for all corners leaves the fast
# corner's hold a few picoseconds off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# cells
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $inst_area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + $inst_area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $reports/6_final_summary.rpt w]
foreach corner $::env(CORNERS) {
    puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
    puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -scene $corner]]
    puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
}
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
close $summary

file delete $reports/6_clock_tree.rpt
foreach corner $::env(CORNERS) {
    report_clock_latency -scenes $corner -digits 1 >> $reports/6_clock_tree.rpt
    report_clock_skew -scenes $corner -digits 1 >> $reports/6_clock_tree.rpt
}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/6_hold_paths.rpt
report_failing_paths -max_count 500 -file $reports/6_failing.json
