set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# cells and threshold voltages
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

set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
close $summary

# worst paths
report_failing_paths -max_count 500 -file $reports/3_place_failing.json
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/3_place_paths.rpt
