set project [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$project/build/pim_canceller/layout/final.def"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$project/flow/constraints/pim_canceller.sdc"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
set out_file $::env(OUT_FILE)

proc stop {text} {
    puts stderr "hold_buffers: $text"
    exit 1
}

switch $corner {
    slow { set library_corner SS }
    fast { set library_corner FF }
    typical { set library_corner TT }
    default { stop "CORNER must be slow, typical or fast, not $corner" }
}
foreach file [list $def_file $::env(SPEF_FILE)] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}

source [file join [file dirname [info script]] read_layout.tcl]
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc is_hold_cell {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# the pins at the end of a string of buffers
proc ends_of {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [$iterm getMTerm]
        if {[is_buffer $inst]} {
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend found {*}[ends_of [$out getNet]]
                continue
            }
        }
        set pin_name [$pin getName]
        if {[$master isBlock]} {
            set kind sram
        } elseif {[string match SDF* [$master getName]] && $pin_name eq "SI"} {
            set kind scan_in
        } elseif {[string match SDF* [$master getName]] && $pin_name eq "SE"} {
            set kind scan_enable
        } elseif {[string match *DF* [$master getName]] || [string match ICG* [$master getName]]} {
            set kind data
        } else {
            set kind logic
        }
        lappend found [list $kind [$inst getName]/$pin_name]
    }
    return $found
}

# the start of a string of buffers
proc start_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return [expr {$driver eq "" ? "none" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# hold cells and the endpoints they protect
set cells {}
set endpoints [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set ends [ends_of [[$inst findITerm Y] getNet]]
    set start [start_of [[$inst findITerm A] getNet]]
    lappend cells [list [$inst getName] [$master getName] $area $start $ends]
    foreach end $ends {
        dict set endpoints [lindex $end 1] [list [lindex $end 0] $start]
    }
}
if {[llength $cells] == 0} {
    stop "no hold cells in $def_file"
}

# worst hold path at each endpoint, and the delay of the hold cells on it
set report [open $out_file w]
puts $report "record\tname\tkind\tdetail\tslack_ps\thold_cells_ps\thold_cells"
foreach cell $cells {
    lassign $cell name master area start ends
    puts $report [join [list cell $name $master [format %.4f $area] $start "" [join [lmap end $ends {join $end :}] ,]] \t]
}
proc clock_net_of {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

foreach pin [dict keys $endpoints] {
    lassign [dict get $endpoints $pin] kind start
    set leaves ""
    if {$kind in {scan_in data sram}} {
        set end_clock [clock_net_of [file dirname $pin]]
        set start_clock [clock_net_of $start]
        if {$end_clock ne "" && $start_clock ne ""} {
            set leaves [expr {$end_clock eq $start_clock ? "same_leaf" : "other_leaf"}]
        }
    }
    if {$kind eq "port"} {
        set paths [find_timing_paths -to [get_ports $pin] -path_delay min -group_path_count 1]
    } else {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        puts $report [join [list endpoint $pin $kind untimed "" "" ""] \t]
        continue
    }
    set path_end [lindex $paths 0]
    set slack [expr {[$path_end slack] * 1e12}]
    set delay 0.0
    set count 0
    set previous ""
    foreach point [lreverse [[$path_end path] pins]] {
        set arrival [expr {min([get_property $point arrival_min_rise], [get_property $point arrival_min_fall])}]
        set inst [get_cells -quiet -of_objects $point]
        if {$inst ne "" && [regexp {^hold[0-9]+$} [get_full_name $inst]] && [sta::pin_direction $point] eq "output"} {
            set delay [expr {$delay + $arrival - $previous}]
            incr count
        }
        set previous $arrival
    }
    puts $report [join [list endpoint $pin $kind $leaves [format %.2f $slack] \
        [format %.2f $delay] $count] \t]
}
# scan chain hops within one clock leaf net and across two
if {[info exists ::env(CHAINS_FILE)]} {
    set chains [open $::env(CHAINS_FILE)]
    set previous ""
    set hops [dict create same_leaf 0 other_leaf 0]
    while {[gets $chains line] >= 0} {
        if {[string match "#*" $line]} continue
        if {[string match "chain *" $line]} {
            set previous ""
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $line 0]]]
        if {$inst eq "NULL"} {
            stop "chain flop [lindex $line 0] is not in the layout"
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne ""} {
            dict incr hops [expr {$leaf eq $previous ? "same_leaf" : "other_leaf"}]
        }
        set previous $leaf
    }
    close $chains
    dict for {kind number} $hops {
        puts $report [join [list hops $kind "" "" "" "" $number] \t]
    }
}
close $report
puts "hold_buffers: [llength $cells] hold cells, [dict size $endpoints] endpoints, written to $out_file"
