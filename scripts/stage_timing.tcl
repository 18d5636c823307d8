# Setup timing of a stage database at SS, for judging a floorplan before routing: the worst endpoints,
# the worst path from each pilot SRAM, and the counts of hold buffers and cells. Wires are estimated
# from placement, so the figures compare stages and floorplans, not sign-off.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

proc stop {text} {
    puts stderr "stage_timing: $text"
    exit 1
}

source [file join [file dirname [info script]] read_stage.tcl]

set block [ord::get_db_block]
set hold 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold
    }
}
puts "stage_timing: $::env(ODB_FILE), clock tree [expr {$tree_built ? {built} : {ideal}}]"
puts "stage_timing: $cells cells, of which $hold hold buffers"
puts [format "stage_timing: worst setup slack %.1f ps, total negative slack %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "endpoint %8.1f ps  %s" [expr {1e12 * [$path_end slack]}] \
        [get_full_name [$path_end pin]]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_pilot_buffer.* [$inst getName]]} continue
    set paths [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        stop "no path from [$inst getName]"
    }
    set path_end [lindex $paths 0]
    puts [format "pilot read %8.1f ps  %s to %s" [expr {1e12 * [$path_end slack]}] [$inst getName] \
        [get_full_name [$path_end pin]]]
}
