set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set library_corner SS

proc stop {text} {
    puts stderr "gate_enable_slack: $text"
    exit 1
}

foreach file [list $::env(ODB_FILE) $::env(SDC_FILE)] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}

# slow corner views
read_db $::env(ODB_FILE)
foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz OA_${vt}_%s_nldm_211120.lib.gz \
                       SEQ_${vt}_%s_nldm_220123.lib SIMPLE_${vt}_%s_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $library_corner]
    }
}
foreach macro {fakeram_256x128 fakeram7_2048x39} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# constraints and estimated wires
# Once the tree is built the clocks are propagated, and the port budgets follow the mean register arrival.
source $platform/setRC.tcl
set tree_built [expr {[llength [get_cells -hierarchical clkbuf_*]] > 0}]
if {$tree_built} {
    set ::clock_tree_built 1
    set_wire_rc -clock -layer M5
}
read_sdc $::env(SDC_FILE)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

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
