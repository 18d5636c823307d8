set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

proc stop {text} {
    puts stderr "gate_enable_slack: $text"
    exit 1
}

source [file join [file dirname [info script]] read_stage.tcl]

# enable setup slack of every clock gate
set gates 0
set worst ""
foreach pin [get_pins -hierarchical */ENA] {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {![llength $paths]} {
        stop "[get_full_name $pin] is not timed"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "gate %-62s %8.1f ps  from %s" [get_full_name $pin] $slack [get_full_name [get_property $path startpoint]]]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    incr gates
}
if {$gates == 0} {
    stop "no clock gate found"
}

# gates whose enable starts at a port
foreach {port gate} {tx_tvalid u_tx_input.u_head_gate rx_tvalid u_rx_input.u_head_gate} {
    set paths [find_timing_paths -from [get_ports $port] -to [get_pins $gate.u_icg/ENA] -path_delay max]
    if {![llength $paths]} {
        stop "no path from $port to $gate"
    }
    puts [format "port %-9s to %-26s %8.1f ps" $port $gate [get_property [lindex $paths 0] slack]]
    report_checks -from [get_ports $port] -to [get_pins $gate.u_icg/ENA] -format full_clock_expanded -digits 1
}
puts [format "gate_enable_slack: %d gates at SS, worst enable slack %.1f ps, tree %s" $gates $worst \
    [expr {$tree_built ? "built" : "not built"}]]
