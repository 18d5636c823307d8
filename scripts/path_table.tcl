set project [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "$project/build/signoff/pim_canceller"}]
set mode $::env(MODE)
set library_corner $::env(LIBRARY_CORNER)
set delay_type $::env(DELAY_TYPE)
set count $::env(COUNT)
set def_file $signoff_dir/layout/final.def
set facts $signoff_dir/timing/$mode/$library_corner/sta.tsv

proc stop {text} {
    puts stderr "path_table: $text"
    exit 1
}

foreach file [list $def_file $facts $signoff_dir/parasitics/$library_corner.spef] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}
set sdc_file [dict get {func pim_canceller.sdc shift pim_canceller_shift.sdc} $mode]

source [file join [file dirname [info script]] read_layout.tcl]
read_spef $signoff_dir/parasitics/$library_corner.spef
set ::clock_tree_built 1
read_sdc $project/flow/constraints/$sdc_file
set_propagated_clock [all_clocks]

proc unit_of {name} {
    if {[regexp {^(column\\?\[[0-9]\\?\]\.u_[a-z_]+|u_[a-z_]+)} $name unit]} {
        return [string map {\\ {}} $unit]
    }
    return port
}

# cells between the launch and capture points of a path
proc depth_of {path_end} {
    set depth 0
    foreach point [lreverse [[$path_end path] pins]] {
        if {[sta::is_clock $point]} continue
        set inst [get_cells -quiet -of_objects $point]
        if {$inst eq "" || [sta::pin_direction $point] ne "output"} continue
        incr depth
    }
    return $depth
}

proc describe {path_end} {
    set points [lreverse [[$path_end path] pins]]
    set start ""
    foreach point $points {
        if {![sta::is_clock $point]} {
            set start [get_full_name $point]
            break
        }
    }
    set end [get_full_name [$path_end pin]]
    set end_kind register
    if {[$path_end is_output_delay]} {
        set end_kind port
    } elseif {[string match *u_macro/* $end]} {
        set end_kind SRAM
    }
    set start_kind register
    if {[string first / $start] < 0} {
        set start_kind port
    } elseif {[string match *u_macro/* $start]} {
        set start_kind SRAM
    }
    # the launch register's own output is not a level of logic
    set depth [depth_of $path_end]
    if {$start_kind ne "port"} {
        incr depth -1
    }
    list $start $end [unit_of $start] [unit_of $end] $depth [format %.1f [expr {[$path_end slack] * 1e12}]] \
        $start_kind $end_kind
}

# worst endpoints from the sign-off's own table
set check [dict get {max setup min hold} $delay_type]
set rows {}
set input [open $facts]
while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $delay_type} continue
    lappend rows [list [lindex $fields 4] [lindex $fields 5] [lindex $fields 2] [lindex $fields 6]]
}
close $input
if {![llength $rows]} {
    stop "no $check slack rows in $facts"
}
set rows [lsort -real -index 0 $rows]

puts "path_table: $mode $library_corner $check, [llength $rows] endpoints in [file tail $facts]"
puts [join {rank startpoint endpoint start_unit end_unit depth slack_ps sign_off_ps start_kind end_kind} \t]
set rank 0
proc find_object {name} {
    if {[string first / $name] < 0} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

# In shift mode a clock gate with its test enable held high passes no edge in this session, so the
# registers behind it are unclocked here. Their path is then traced unconstrained from the sign-off's
# own startpoint, and the slack is the sign-off's.
foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row slack endpoint kind startpoint
    incr rank
    set through [list -through [find_object $startpoint] -to [find_object $endpoint]]
    set paths [find_timing_paths {*}$through -path_delay $delay_type -group_path_count 1]
    set traced constrained
    if {![llength $paths]} {
        set paths [find_timing_paths {*}$through -path_delay $delay_type -group_path_count 1 -unconstrained]
        set traced unconstrained
    }
    if {[llength $paths]} {
        lassign [describe [lindex $paths 0]] start end start_unit end_unit depth path_slack start_kind end_kind
    } elseif {[get_full_name [get_nets -of_objects [find_object $startpoint]]] eq \
              [get_full_name [get_nets -of_objects [find_object $endpoint]]]} {
        # both registers unclocked here, joined by one net
        lassign [list $startpoint $endpoint [unit_of $startpoint] [unit_of $endpoint] 0 - register register] \
            start end start_unit end_unit depth path_slack start_kind end_kind
    } else {
        stop "no $check path from $startpoint to $endpoint"
    }
    if {$traced eq "unconstrained"} {
        set path_slack -
    }
    puts [join [list $rank $start $end $start_unit $end_unit $depth $path_slack [format %.1f [expr {$slack * 1e3}]] \
        $start_kind $end_kind] \t]
}

# the risk paths of the specification, at the slow corner in func
if {$mode ne "func" || $delay_type ne "max" || $library_corner ne "SS"} {
    exit 0
}
set sram_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_pilot_buffer.* [$inst getName]]} {
        lappend sram_outputs {*}[get_pins "[string map {\\ {}} [$inst getName]]/rd_out*"]
    }
}
set risks [list \
    "update loop, coefficient bank to update columns" \
        [list -from [get_cells {u_coefficient_bank.*}] -to [get_cells {column*.u_update_column.*}]] \
    "update loop, inside the update columns" \
        [list -from [get_cells {column*.u_update_column.*}] -to [get_cells {column*.u_update_column.*}]] \
    "update loop, write-back into the coefficient bank" \
        [list -from [get_cells {column*.u_update_column.*}] -to [get_cells {u_coefficient_bank.*}]] \
    "history fan-out to the MAC columns" \
        [list -from [get_cells {u_tap_history.*}] -to [get_cells {column*.u_mac_column.*}]] \
    "history fan-out to the update columns" \
        [list -from [get_cells {u_tap_history.*}] -to [get_cells {column*.u_update_column.*}]] \
    "coefficient bank read to the MAC columns" \
        [list -from [get_cells {u_coefficient_bank.*}] -to [get_cells {column*.u_mac_column.*}]] \
    "coefficient bank read and write in one cycle" \
        [list -from [get_cells {u_coefficient_bank.*}] -to [get_cells {u_coefficient_bank.*}]] \
    "pilot SRAM read to the DMRS history" \
        [list -from $sram_outputs -to [get_cells {u_tap_history.*}]] \
    "FFT output ports (470 ps budget)" \
        [list -to [get_ports {fft_tdata[*] fft_tuser[*] fft_tlast fft_tvalid}]] \
    "TX input ports (330 ps budget)" \
        [list -from [get_ports {tx_tdata[*] tx_tuser tx_tvalid}]] \
    "RX input ports (375 ps budget)" \
        [list -from [get_ports {rx_tdata[*] rx_tuser[*] rx_tlast rx_tvalid}]] \
]
puts "path_table: risk paths"
puts [join {path startpoint endpoint depth slack_ps} \t]
foreach {label arguments} $risks {
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        stop "no path for $label"
    }
    lassign [describe [lindex $paths 0]] start end start_unit end_unit depth path_slack
    puts [join [list $label $start $end $depth $path_slack] \t]
}
