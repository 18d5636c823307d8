source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] error_flop_paths.tcl]

# routes of every net whose pins change are made again when the session of edits ends
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_patch.rpt w]

# registers by their RTL names
# Flop names carry the synthesis cell type after a dollar sign.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set name [string map {\\ ""} [$inst getName]]
        dict set registers [lindex [split $name $] 0] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the database"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

set new_cells {}
set touched_nets [dict create]
set cell_count 0

proc add_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco: cannot create $name ($master)"
    }
    incr ::cell_count
    lappend ::new_cells $cell
    return $cell
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: cannot create net $name"
    }
    return $net
}

proc touched {net} {
    dict set ::touched_nets [$net getName] $net
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        touched $old
        $term disconnect
    }
    $term connect $net
    touched $net
}

# reset tree of clk
# The synchronizer's second stage gives the reset to the gate that selects it against the scan bypass,
# and buffers and inverters spread it.
set reset_polarity [dict create]
set front {}
foreach term [[pin_net [register u_clk_reset_sync.second_stage] QN] getITerms] {
    if {![$term isInputSignal]} {
        continue
    }
    set root [$term getInst]
    set inverting [regexp {^(NAND|NOR|AOI|OAI|INV)} [[$root getMaster] getName]]
    set net [[output_term $root] getNet]
    dict set reset_polarity [$net getName] [expr {!$inverting}]
    lappend front $net
}
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set polarity [dict get $reset_polarity [$net getName]]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set out [[output_term $inst] getNet]
        if {$out eq "NULL" || [dict exists $reset_polarity [$out getName]]} {
            continue
        }
        dict set reset_polarity [$out getName] [expr {[string match INV* [[$inst getMaster] getName]] ? !$polarity : $polarity}]
        lappend front $out
    }
}
puts $report "reset nets of clk: [dict size $reset_polarity]"

# nearest active-high reset net
proc reset_net {x y} {
    set best ""
    set best_distance 1e12
    dict for {name polarity} $::reset_polarity {
        if {!$polarity} {
            continue
        }
        set net [$::block findNet $name]
        lassign [[[driver $net] getInst] getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no active-high reset net of clk"
    }
    return $best
}

# new registers of the patched synthesis
# A new flop takes its name from the reference netlist, so that every register pairs by name at sign-off.
set reference_flops [dict create]
set reference [open $::env(ECO_REFERENCE)]
while {[gets $reference line] >= 0} {
    if {[regexp {^  DFF\S+ \\?(\S+) +\($} $line -> name]} {
        set plain [lindex [split [string map {\\ ""} $name] $] 0]
        if {![dict exists $registers $plain]} {
            dict set reference_flops $plain $name
        }
    }
}
close $reference
puts $report "new registers in the reference netlist: [dict size $reference_flops]"

# patch cells
proc read_patch {path} {
    set file [open $path]
    set cells {}
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^  (\w+) (\S+) +\($} $line -> master name]} {
            set cell [list $master [string map {\\ ""} $name]]
            set pins {}
        } elseif {$cell ne "" && [regexp {^    \.(\w+)\(([^)]*)\),?$} $line -> pin net]} {
            lappend pins $pin [string trim $net]
        } elseif {$cell ne "" && $line eq "  );"} {
            lappend cells [concat $cell [list $pins]]
            set cell ""
        }
    }
    close $file
    return $cells
}

# a patch register is named after its unit and its RTL name, and the one-bit slices by their register
set units {registers__ u_registers. sequencer__ u_sequencer. output__ u_output.}
set slices {registers__status u_registers.status[10] registers__irq_en u_registers.irq_en[10]}
proc reference_name {patch_name} {
    set base [lindex [split $patch_name $] 0]
    if {[dict exists $::slices $base]} {
        return [dict get $::slices $base]
    }
    return [string map $::units $base]
}

# port nets
set ports [dict create]
proc bind_qn {port register {width 0}} {
    if {$width == 0} {
        dict set ::ports $port [pin_net [register $register] QN]
        return
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set ::ports "$port\[$bit\]" [pin_net [register "$register\[$bit\]"] QN]
    }
}
bind_qn command_addr_n u_registers.command_addr 14
bind_qn command_data_n u_registers.command_data 11
bind_qn register_write_n u_registers.register_write
bind_qn register_read_n u_registers.register_read
bind_qn pend_cp_n u_sequencer.pend_cp
bind_qn pend_dmrs_n u_sequencer.pend_dmrs
bind_qn pend_short_n u_sequencer.pend_short
bind_qn cp_count_n u_sequencer.cp_count 3
bind_qn ref_ok_n u_pilot_buffer.ref_ok
bind_qn rd_aligned_n u_align_buffer.rd_aligned
bind_qn out_load_n u_sequencer.out_load
bind_qn coef_clear_done_n u_sequencer.coef_clear_done
bind_qn narrow_valid_n u_output.narrow_valid
bind_qn sum_stage_branch_n u_output.sum_stage_branch 2
bind_qn err_i_n u_output.err_i 8
bind_qn err_q_n u_output.err_q 8

# changed registers take the patch's output in place of their old next state
proc patch_next {port_next port_patched register} {
    set flop [register $register]
    dict set ::ports $port_next [pin_net $flop D]
    set net [add_net "eco_[string map {. _ [ _ ] ""} $register]_next"]
    connect $flop D $net
    dict set ::ports $port_patched $net
}
for {set bit 0} {$bit < 27} {incr bit} {
    patch_next "response_next\[$bit\]" "response_patched\[$bit\]" "u_registers.response_value\[$bit\]"
}
patch_next irq_next irq_patched u_registers.irq
patch_next coef_clear_pending_next coef_clear_pending_patched u_registers.coef_clear_pending

# address inputs of the host-side map check, after their port buffers
proc port_load_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$port getNet]
    set terms {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend terms $term
        }
    }
    if {[llength $terms] == 1 && [regexp {^BUF} [[[[lindex $terms 0] getInst] getMaster] getName]]} {
        return [[output_term [[lindex $terms 0] getInst]] getNet]
    }
    return $net
}
for {set bit 3} {$bit < 16} {incr bit} {
    dict set ports "haddr\[$bit\]" [port_load_net "ahb_haddr\[$bit\]"]
}
dict set ports haddr4_mapped [add_net eco_haddr4_mapped]

# resets beside each unit
lassign [[register u_registers.register_read] getLocation] x y
dict set ports rst_registers [reset_net $x $y]
lassign [[register u_output.narrow_valid] getLocation] x y
dict set ports rst_output [reset_net $x $y]
lassign [[register u_sequencer.out_load] getLocation] x y
dict set ports rst_sequencer [reset_net $x $y]

# cells
# Each patch flop becomes the scan flop that the scan swap would give it, and takes its clock later.
set patch_nets [dict create]
set new_flops [dict create]
set clock_ports {clk_registers clk_output clk_shadow clk_beat}
foreach cell [read_patch $::env(ECO_PATCH_NETLIST)] {
    lassign $cell master name pins
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        set register [reference_name $name]
        if {![dict exists $reference_flops $register]} {
            error "eco: patch register $name ($register) is not a new register of the reference netlist"
        }
        set inst [add_cell SDFHx${drive}_ASAP7_75t_$vt [string map {[ \\[ ] \\]} [dict get $reference_flops $register]]]
        dict set new_flops $register [list $inst [dict get $pins CLK]]
        dict unset pins CLK
    } else {
        set inst [add_cell $master "eco_patch_[string trim $name _]"]
    }
    foreach {pin net_name} $pins {
        if {[dict exists $ports $net_name]} {
            set net [dict get $ports $net_name]
        } elseif {[dict exists $patch_nets $net_name]} {
            set net [dict get $patch_nets $net_name]
        } else {
            set net [add_net "eco_patch_net_[string map {[ _ ] ""} [string trim $net_name _]]"]
            dict set patch_nets $net_name $net
        }
        connect $inst $pin $net
    }
}
foreach register [dict keys $reference_flops] {
    if {![dict exists $new_flops $register]} {
        error "eco: new register $register of the reference netlist is not in the patch"
    }
}
puts $report "cells added by the netlist patch: $cell_count, of them flops: [dict size $new_flops]"

# map check
# Every load of haddr[4] that reaches the transfer state takes the mapped bit, and the loads that reach
# word_addr alone keep the address. The map check also enables word_addr, and the equivalence check of the
# final netlist shows that no gate of word_addr's data took the mapped bit.
proc reached_flops {inst} {
    set front [list $inst]
    set seen [dict create]
    set flops [dict create]
    while {[llength $front]} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        set out [output_term $current]
        if {$out eq "" || [$out getNet] eq "NULL"} {
            continue
        }
        foreach load [[$out getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set next [$load getInst]
            if {[[$next getMaster] isSequential]} {
                dict set flops [lindex [split [string map {\\ ""} [$next getName]] $] 0] 1
            } elseif {![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend front $next
            }
        }
    }
    return [dict keys $flops]
}
set address_net [dict get $ports haddr\[4\]]
set rewired 0
foreach term [$address_net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [lsearch -exact $new_cells $inst] >= 0} {
        continue
    }
    set reached [reached_flops $inst]
    set to_word_addr [llength [lsearch -all $reached u_ahb_slave.word_addr*]]
    if {$to_word_addr < [llength $reached]} {
        connect $inst [[$term getMTerm] getName] [dict get $ports haddr4_mapped]
        incr rewired
        puts $report "map check: [$inst getName] takes the mapped haddr\[4\] ([join $reached {, }])"
    }
}
if {$rewired == 0} {
    error "eco: no load of haddr\[4\] in the map check"
}

# legalizing the new cells alone
# Old cells are locked around the detailed placer and get their own status back after it. An old cell that
# has moved all the same stops the stage, since the frozen check would fail on it.
proc lock_old_cells {} {
    set locked {}
    foreach inst $::old_insts {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst $status
        }
    }
    return $locked
}

proc unlock_old_cells {locked} {
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
}

proc check_old_cells {step} {
    set moved {}
    foreach inst $::old_insts {
        lassign [dict get $::old_places [$inst getName]] x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend moved "[$inst getName] from $x $y $orient to [$inst getLocation] [$inst getOrient]"
        }
    }
    puts $::report "old cells moved by $step: [llength $moved]"
    if {[llength $moved]} {
        error "eco: $step moved [llength $moved] old cells, first [lindex $moved 0]"
    }
}

proc detailed_placement_new {} {
    set locked [lock_old_cells]
    detailed_placement
    unlock_old_cells $locked
    check_old_cells "detailed placement"
    check_placement -verbose
}

# placement
# Each new cell goes to the mean place of the cells it connects to, old cells first.
set new_set [dict create]
foreach cell $new_cells {
    dict set new_set [$cell getName] 1
}
set old_insts {}
set placed [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_set [$inst getName]]} {
        lappend old_insts $inst
        dict set placed [$inst getName] 1
    }
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach cell $new_cells {
        set xs {}
        set ys {}
        foreach term [$cell getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst ne $cell && [dict exists $placed [$inst getName]]} {
                    lassign [$inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $cell setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $cell setPlacementStatus PLACED
            dict set placed [$cell getName] 1
        }
    }
}
foreach cell $new_cells {
    if {[$cell getPlacementStatus] ne "PLACED"} {
        error "eco: [$cell getName] connects to nothing placed"
    }
}

remove_fillers
set old_places [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_set [$inst getName]]} {
        dict set old_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
}
set old_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $new_set [$inst getName]]} {
        lappend old_insts $inst
    }
}
detailed_placement_new

# clock
# A new flop joins the nearest leaf net of its own gating: the gate's subtree for a register in a gated
# group, and an ungated leaf net otherwise, so that no free leaf takes a flop that a gate could stop.
proc gate_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return "-"
        }
        set source [driver $net]
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [string map {\\ ""} [$inst getName]]
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set clock_gates {clk_registers - clk_output - clk_shadow u_sequencer.u_shadow_gate.u_icg clk_beat u_sequencer.u_beat_gate.u_icg}
set gate_cache [dict create]
set leaf_flops [dict create]
foreach inst $old_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getName] eq "hclk" || ![string match *clk* [$net getName]]} {
        continue
    }
    if {![dict exists $gate_cache [$net getName]]} {
        dict set gate_cache [$net getName] [gate_of $net]
    }
    dict lappend leaf_flops [dict get $gate_cache [$net getName]] $inst
}

set flop_leaf [dict create]
dict for {register entry} $new_flops {
    lassign $entry flop port
    set gate [dict get $clock_gates $port]
    if {![dict exists $leaf_flops $gate]} {
        error "eco: no flop under $gate for $register"
    }
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 1e12
    foreach inst [dict get $leaf_flops $gate] {
        set clock_net [[$inst findITerm CLK] getNet]
        if {[string match *hclk* [$clock_net getName]]} {
            continue
        }
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set leaf [pin_net $best CLK]
    connect $flop CLK $leaf
    dict set flop_leaf $register $leaf
    puts $report [format "clock of %s: %s under %s, as %s at %.1f um" $register [$leaf getName] $gate [$best getName] [expr {$best_distance / 1000.0}]]
}

# scan
# A new flop enters its chain between two flops on its own leaf net, at the hop that grows least.
set chains_in [open $::env(ECO_CHAINS_IN)]
set chain_lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
set elements [dict create]
set element_lines [dict create]
set chain -1
foreach line $chain_lines {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set elements $chain {}
        dict set element_lines $chain {}
    } elseif {$chain >= 0 && [regexp {^(\S+)} $line -> name]} {
        dict lappend elements $chain $name
        dict lappend element_lines $chain $line
    }
}

proc chain_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: chain element $name is not in the database"
    }
    return $inst
}

dict for {register leaf} $flop_leaf {
    set flop [lindex [dict get $new_flops $register] 0]
    lassign [$flop getLocation] x y
    set best ""
    set best_growth 1e12
    dict for {chain names} $elements {
        set previous [chain_inst [lindex $names 0]]
        set previous_leaf [[$previous findITerm CLK] getNet]
        for {set index 1} {$index < [llength $names]} {incr index} {
            set next [chain_inst [lindex $names $index]]
            set next_leaf [[$next findITerm CLK] getNet]
            if {$previous_leaf eq $leaf && $next_leaf eq $leaf} {
                lassign [$previous getLocation] x0 y0
                lassign [$next getLocation] x1 y1
                set growth [expr {abs($x0 - $x) + abs($y0 - $y) + abs($x1 - $x) + abs($y1 - $y) - abs($x1 - $x0) - abs($y1 - $y0)}]
                if {$growth < $best_growth} {
                    set best [list $chain $index]
                    set best_growth $growth
                }
            }
            set previous $next
            set previous_leaf $next_leaf
        }
    }
    if {$best eq ""} {
        error "eco: no hop of two flops on [$leaf getName] for $register"
    }
    lassign $best chain index
    set names [dict get $elements $chain]
    set lines [dict get $element_lines $chain]
    set next [chain_inst [lindex $names $index]]
    connect $flop SI [pin_net $next SI]
    connect $flop SE [pin_net $next SE]
    connect $next SI [pin_net $flop QN]
    set plain [string map {\\ ""} [$flop getName]]
    set group [lindex [split [lindex $lines $index] #] 1]
    dict set elements $chain [linsert $names $index $plain]
    dict set element_lines $chain [linsert $lines $index "$plain #$group"]
    puts $report [format "scan of %s: chain %d after %s, %.1f um longer" $register $chain [lindex $names [expr {$index - 1}]] [expr {$best_growth / 1000.0}]]
}

set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chains_out "# release 3.1 chains with the flops of the error power monitor, written by flow/scripts/eco_patch.tcl"
dict for {chain names} $elements {
    foreach line $chain_lines {
        if {[regexp "^chain $chain (\\S+) \\d+(.*)$" $line -> clock rest]} {
            puts $chains_out "chain $chain $clock [llength $names]$rest"
        }
    }
    foreach line [dict get $element_lines $chain] {
        puts $chains_out $line
    }
}
close $chains_out

puts $report "nets whose pins changed: [dict size $touched_nets]"

# routes of the changed nets
# Wires go on every net with a pin of a new cell or with changed pins, and the incremental router
# routes them again at the end of each session of edits.
set held_names [dict create]
foreach inst $old_insts {
    dict set held_names [$inst getName] 1
}

proc reroute_changed {} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set changed [dict exists $::touched_nets [$net getName]]
        foreach term [$net getITerms] {
            if {![dict exists $::held_names [[$term getInst] getName]]} {
                set changed 1
            }
        }
        if {$changed} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr count
        }
    }
    global_route -end_incremental
    return $count
}

reroute_changed
write_db $::env(RESULTS_DIR)/eco_1_place.odb

# timing of the new logic and of the error flops
set_propagated_clock [all_clocks]
proc eco_timing {label} {
    estimate_parasitics -global_routing
    set pins {}
    foreach cell $::new_cells {
        lappend pins {*}[get_pins -quiet -of_objects [get_cells [$cell getName]]]
    }
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -scene $corner]
        set hold [sta::worst_slack -min -scene $corner]
        puts $::report [format "%s %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner $setup $hold]
    }
    set paths $::env(REPORTS_DIR)/eco_paths_$label.rpt
    report_checks -path_delay max -through $pins -group_path_count 5 -format end > $paths
    report_checks -path_delay min -through $pins -group_path_count 5 -format end >> $paths
    report_checks -path_delay max -through $pins -scene slow >> $paths
    report_error_flop_paths $paths
}
eco_timing placed

# repair of the new nets
# Old cells and the nets that kept their pins are held, so repair can only size the new cells and
# buffer the new and touched nets.
global_route -start_incremental
set held_nets {}
foreach inst $old_insts {
    $inst setDoNotTouch 1
}
# The resizer legalizes around the cells that it sizes or adds and, unless they are locked, shifts held old
# cells by one to three sites (137 on the compact derivative).
set repair_locked [lock_old_cells]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# scan_en is held by case analysis and its nets get no estimated wire, so its leaf nets, which the new flops
# joined, are repaired with the case lifted, as the flow does after the tree
set before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -case_ports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 25
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts $report "cells added by repair: [expr {[llength [$block getInsts]] - $before}], of them by hold repair: [expr {[llength [$block getInsts]] - $before_hold}]"

foreach inst $old_insts {
    $inst setDoNotTouch 0
}
unlock_old_cells $repair_locked
check_old_cells repair
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement_new

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $held_names [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts $report "cells added in all: [llength $new_cells]"
puts $report "nets routed again: [reroute_changed]"
eco_timing repaired

set cell_list [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach cell $new_cells {
    puts $cell_list [$cell getName]
}
close $cell_list

write_db $::env(RESULTS_DIR)/eco_2_grt.odb
close $report
