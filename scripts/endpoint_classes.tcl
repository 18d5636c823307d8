# Failing setup endpoints of a stage database at SS, by clock and by class of logic, with the worst path
# of each class cell by cell. SLACK_LIMIT_PS (default 0) sets the slack under which an endpoint counts.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set slack_limit [expr {[info exists ::env(SLACK_LIMIT_PS)] ? $::env(SLACK_LIMIT_PS) : 0}]

proc stop {text} {
    puts stderr "endpoint_classes: $text"
    exit 1
}

source [file join [file dirname [info script]] read_stage.tcl]

# classes, first match wins; a pattern is matched against "startpoint -> endpoint"
set classes {
    output_head  {fft_tready -> *}
    pilot_read   {u_pilot_buffer.u_ram* -> *}
    output_sums  {* -> u_output.sum_*}
    output_sums  {* -> u_output.beat_data*}
    multiply     {* -> column*.u_mac_column.*}
    multiply     {* -> column*.u_update_column.*}
    basis        {* -> u_basis.*}
    write_room   {* -> u_align_buffer.write_room*}
    output_ports {* -> fft_t*}
    output_ports {* -> *_tready}
}

proc class_of {start end} {
    foreach {name pattern} $::classes {
        if {[string match $pattern "$start -> $end"]} {
            return $name
        }
    }
    return other
}

proc object_name {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} name
    return $name
}

set counts [dict create]
set worst [dict create]
set total 0
foreach path_end [find_timing_paths -path_delay max -slack_max $slack_limit \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {1e12 * [$path_end slack]}]
    set start_pin [$path_end startpoint]
    set start [expr {[$start_pin is_top_level_port] ? [get_full_name $start_pin] : [object_name $start_pin]}]
    set end [get_full_name [$path_end pin]]
    set clock [get_name [$path_end endpoint_clock]]
    set class [class_of $start $end]
    incr total
    dict incr counts "$clock $class"
    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack $path_end $start $end]
    }
}

puts "endpoint_classes: $::env(ODB_FILE), clock tree [expr {$tree_built ? {built} : {ideal}}], endpoints under $slack_limit ps: $total"
foreach key [lsort [dict keys $counts]] {
    puts [format "class %-6s %-12s %6d" {*}$key [dict get $counts $key]]
}
dict for {class entry} $worst {
    lassign $entry slack path_end start end
    puts [format "worst %-12s %8.1f ps  %s -> %s" $class $slack $start $end]
    foreach point [$path_end points] {
        set pin [$point pin]
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        puts [format "    %-32s %8.1f ps  %s" [get_property [$pin instance] ref_name] [expr {1e12 * [$point arrival]}] \
            [get_full_name $pin]]
    }
}
