# The flow's power recovery after global route, tried on a copy of a global route database with the corners of
# CORNERS loaded. It measures only, and the flow is not changed.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set percent [expr {[info exists ::env(RECOVER_POWER)] ? $::env(RECOVER_POWER) : 100}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc stop {text} {
    puts stderr "power_recovery: $text"
    exit 1
}

foreach file [list $::env(ODB_FILE) $::env(SDC_FILE)] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}
set_thread_count $threads

# libraries of each corner
define_corners {*}$corners
foreach corner $corners {
    switch $corner {
        slow { set library_corner SS }
        fast { set library_corner FF }
        default { stop "corner $corner is neither slow nor fast" }
    }
    foreach vt {LVT RVT SLVT} {
        foreach group [list AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz OA_${vt}_%s_nldm_211120.lib.gz \
                           SEQ_${vt}_%s_nldm_220123.lib SIMPLE_${vt}_%s_nldm_211120.lib.gz] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $library_corner]
        }
    }
    foreach macro {fakeram_256x128 fakeram7_2048x39} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# database, constraints and wires of the global routes
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

proc masters {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}

proc figures {when} {
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    puts [format "power_recovery: %s: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
        $when $setup $total $hold]
    foreach corner $::corners {
        puts "power_recovery: $when: power at corner $corner"
        report_power -corner $corner
    }
}

# The flow's recovery step reports power with no corner named before it repairs.
puts "power_recovery: corners $corners, recovery on $percent% of the paths with slack"
if {[catch {report_power} message]} {
    puts "power_recovery: report_power with no corner named failed: $message"
}
figures before
set before [masters]

global_route -start_incremental
repair_timing -recover_power $percent -verbose
global_route -end_incremental
estimate_parasitics -global_routing
figures after
set after [masters]

# cells swapped, by what changed
set vt_swaps 0
set resized 0
set both 0
set removed 0
dict for {name master} $before {
    if {![dict exists $after $name]} {
        incr removed
        continue
    }
    set new [dict get $after $name]
    if {$new eq $master} continue
    if {![regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> old_base old_vt] || ![regexp {^(.*)_ASAP7_75t_(\w+)$} $new -> new_base new_vt]} {
        stop "$name changed from $master to $new, which is no pair of standard cells"
    }
    if {$old_base eq $new_base} {
        incr vt_swaps
    } elseif {$old_vt eq $new_vt} {
        incr resized
    } else {
        incr both
    }
    puts "swap $name $master $new"
}
set added 0
foreach name [dict keys $after] {
    if {![dict exists $before $name]} {
        incr added
    }
}
puts "power_recovery: [expr {$vt_swaps + $resized + $both}] cells changed: $vt_swaps to another threshold voltage,\
    $resized to another size or function, $both to both; $removed removed, $added added"
