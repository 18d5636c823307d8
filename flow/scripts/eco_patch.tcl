source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source [file join [file dirname [info script]] dont_use.tcl]

# routes of every net whose pins change are made again when the session of edits ends
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_patch.rpt w]

# registers by their RTL names
# Flop names carry the synthesis cell type after a dollar sign, and brackets may be escaped.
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

proc location {inst} {
    return [$inst getLocation]
}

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
    return [odb::dbNet_create $::block $name]
}

# nets whose pins change, for repair and routing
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

set new_cells {}
set touched_nets [dict create]

# reset tree of clk
# The synchronizer's second stage gives rst (QN) to the gates that select it against the scan bypass,
# and buffers and inverters spread their outputs.
set reset_polarity [dict create]
set second_stage [register u_clk_reset_sync.second_stage]
set front {}
foreach term [[pin_net $second_stage QN] getITerms] {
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

# nearest reset net of one polarity
proc reset_net {polarity x y} {
    set best ""
    set best_distance 1e12
    dict for {name net_polarity} $::reset_polarity {
        if {$net_polarity != $polarity} {
            continue
        }
        set net [$::block findNet $name]
        set source [[driver $net] getInst]
        lassign [location $source] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# new flops
# Names follow the patched synthesis, so that every register pairs by name at sign-off.
set reference_flops [dict create]
set reference [open $::env(ECO_REFERENCE)]
while {[gets $reference line] >= 0} {
    if {[regexp {^  DFF\S+ \\?(\S+) +\($} $line -> name]} {
        dict set reference_flops [lindex [split [string map {\\ ""} $name] $] 0] $name
    }
}
close $reference
set new_flops [dict create]
foreach {register sibling} {
    u_registers.cfg_clip_hold    u_registers.cfg_cancel_en
    u_registers.irq_en[9]        u_registers.irq_en[8]
    u_registers.status[9]        u_registers.status[8]
    u_sequencer.shadow_clip_hold u_sequencer.shadow_cancel_en
    u_sequencer.beat_clip_hold   u_sequencer.beat_step3[0]
    u_output.beat_clip_hold      u_output.beat_cancel
    u_output.narrow_clipped      u_output.narrow_valid
} {
    if {![dict exists $reference_flops $register] || [dict exists $registers $register]} {
        error "eco: $register is not a new register of the patched synthesis"
    }
    # brackets stay escaped in the database, as in the flops of release 1.0
    set name [string map {[ \\[ ] \\]} [dict get $reference_flops $register]]
    set model [register $sibling]
    set flop [add_cell [[$model getMaster] getName] $name]
    $flop setLocation {*}[location $model]
    dict set new_flops $register $flop
    dict set registers $register $flop
    connect $flop SE [pin_net $model SE]
    puts $report "flop $name ([[$model getMaster] getName]) beside $sibling"
}

# next state of a new register from its sibling's cone
# The sibling's cone is copied where it reads one of the mapped registers, and shared elsewhere.
proc reads_mapped {inst} {
    set key [$inst getName]
    if {[dict exists $::reads_cache $key]} {
        return [dict get $::reads_cache $key]
    }
    dict set ::reads_cache $key 0
    set result 0
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set source [driver [$term getNet]]
        if {$source eq ""} {
            continue
        }
        set source_inst [$source getInst]
        if {[[$source_inst getMaster] isSequential]} {
            if {[dict exists $::mapped [$source_inst getName]]} {
                set result 1
            }
        } elseif {[reads_mapped $source_inst]} {
            set result 1
        }
    }
    dict set ::reads_cache $key $result
    return $result
}

proc copy_net {net prefix} {
    set source [driver $net]
    if {$source eq ""} {
        return $net
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential]} {
        if {[dict exists $::mapped [$inst getName]]} {
            return [pin_net [dict get $::mapped [$inst getName]] [[$source getMTerm] getName]]
        }
        return $net
    }
    if {![reads_mapped $inst]} {
        return $net
    }
    if {[dict exists $::copies [$inst getName]]} {
        return [dict get $::copies [$inst getName]]
    }
    set copy [add_cell [[$inst getMaster] getName] "${prefix}_$::cell_count"]
    $copy setLocation {*}[location $inst]
    set out [add_net "${prefix}_${::cell_count}_y"]
    connect $copy [[$source getMTerm] getName] $out
    dict set ::copies [$inst getName] $out
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            connect $copy [[$term getMTerm] getName] [copy_net [$term getNet] $prefix]
        }
    }
    return $out
}

# output nets of the new flops first, so that cones that read them can be copied
foreach register [dict keys $new_flops] {
    set flop [dict get $new_flops $register]
    connect $flop QN [add_net "[$flop getName]_qn"]
}

foreach {register sibling map} {
    u_registers.cfg_clip_hold    u_registers.cfg_cancel_en    {u_registers.command_data[0] u_registers.command_data[5]}
    u_registers.irq_en[9]        u_registers.irq_en[8]        {u_registers.command_data[8] u_registers.command_data[9]}
    u_registers.status[9]        u_registers.status[8]        {u_registers.command_data[8] u_registers.command_data[9]
                                                               u_align_buffer.ev_align_lost u_output.narrow_clipped}
    u_sequencer.shadow_clip_hold u_sequencer.shadow_cancel_en {u_registers.cfg_cancel_en u_registers.cfg_clip_hold}
    u_sequencer.beat_clip_hold   u_sequencer.beat_step3[0]    {u_sequencer.shadow_step3[0] u_sequencer.shadow_clip_hold}
    u_output.beat_clip_hold      u_output.beat_cancel         {u_sequencer.beat_cancel u_sequencer.beat_clip_hold}
} {
    set mapped [dict create [[register $sibling] getName] [register $register]]
    foreach {from to} $map {
        dict set mapped [[register $from] getName] [register $to]
    }
    set reads_cache [dict create]
    set copies [dict create]
    set before $cell_count
    set flop [register $register]
    connect $flop D [copy_net [pin_net [register $sibling] D] eco_[string map {. _ [ _ ] ""} $register]]
    puts $report "next state of $register: [expr {$cell_count - $before}] cells copied from $sibling"
}

# patch logic
# The synthesized patch module is read as a flat list of cells, and its ports are tied to the nets below.
proc read_patch {path} {
    set file [open $path]
    set cells {}
    set cell ""
    while {[gets $file line] >= 0} {
        if {[regexp {^  (\w+) (\S+) \($} $line -> master name]} {
            set cell [list $master $name]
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

set ports [dict create]
for {set bit 0} {$bit < 14} {incr bit} {
    dict set ports "command_addr_n\[$bit\]" [pin_net [register "u_registers.command_addr\[$bit\]"] QN]
}
for {set bit 0} {$bit < 128} {incr bit} {
    dict set ports "beat_data_n\[$bit\]" [pin_net [register "u_output.beat_data\[$bit\]"] QN]
}
foreach bit {0 1} {
    dict set ports "sum_stage_branch_n\[$bit\]" [pin_net [register "u_output.sum_stage_branch\[$bit\]"] QN]
}
dict set ports register_read_n [pin_net [register u_registers.register_read] QN]
dict set ports clip_hold_n [pin_net [register u_registers.cfg_clip_hold] QN]
dict set ports status_clipped_n [pin_net [register u_registers.status\[9\]] QN]
dict set ports irq_clipped_en_n [pin_net [register u_registers.irq_en\[9\]] QN]
dict set ports sum_stage_valid_n [pin_net [register u_output.sum_stage_valid] QN]
dict set ports narrow_clipped_n [pin_net [register u_output.narrow_clipped] QN]
dict set ports beat_clip_hold_n [pin_net [register u_output.beat_clip_hold] QN]

# changed registers take the patch's output in place of their old next state
foreach {port_next port_patched register} {
    response_bit5_next response_bit5_patched u_registers.response_value[5]
    response_bit9_next response_bit9_patched u_registers.response_value[9]
    irq_next           irq_patched           u_registers.irq
} {
    set flop [register $register]
    dict set ports $port_next [pin_net $flop D]
    set net [add_net "eco_[string map {. _ [ _ ] ""} $register]_next"]
    connect $flop D $net
    dict set ports $port_patched $net
}
dict set ports narrow_clipped_next [add_net eco_narrow_clipped_next]
connect [register u_output.narrow_clipped] D [dict get $ports narrow_clipped_next]

# error clear
# Every input of the error flops' next-state cones that the clk reset reaches is found, with its
# polarity, and takes the clear with the hold term instead. The gates that own these inputs must
# feed the error flops alone.
set error_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend error_flops [register "u_output.err_i\[$bit\]"] [register "u_output.err_q\[$bit\]"]
}
set error_names [lmap flop $error_flops {$flop getName}]
set clear_inputs {}
set seen [dict create]
set front [lmap flop $error_flops {$flop findITerm D}]
while {[llength $front]} {
    set term [lindex $front 0]
    set front [lrange $front 1 end]
    set net [$term getNet]
    if {[dict exists $reset_polarity [$net getName]]} {
        lappend clear_inputs $term [dict get $reset_polarity [$net getName]]
        continue
    }
    set source [driver $net]
    if {$source eq ""} {
        continue
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential] || [dict exists $seen [$inst getName]]} {
        continue
    }
    dict set seen [$inst getName] 1
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend front $input
        }
    }
}

proc feeds_only {inst names} {
    set front [list $inst]
    set visited [dict create]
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
                if {[$next getName] ni $names} {
                    return 0
                }
            } elseif {![dict exists $visited [$next getName]]} {
                dict set visited [$next getName] 1
                lappend front $next
            }
        }
    }
    return 1
}

set clear_high 0
set clear_low 0
foreach {term polarity} $clear_inputs {
    if {![feeds_only [$term getInst] $error_names]} {
        error "eco: [[$term getInst] getName] takes the reset and feeds more than the error flops"
    }
    if {$polarity} { incr clear_high } else { incr clear_low }
}
puts $report "error clear inputs: $clear_high active high, $clear_low active low"
if {$clear_high == 0 && $clear_low == 0} {
    error "eco: no reset input found in the error flops' cones"
}
dict set ports error_clear [add_net eco_error_clear]
dict set ports error_clear_n [add_net eco_error_clear_n]
foreach {term polarity} $clear_inputs {
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    puts $report "error clear into [$inst getName]/$pin ([[$inst getMaster] getName]), [expr {$polarity ? "active high" : "active low"}]"
    connect $inst $pin [dict get $ports [expr {$polarity ? "error_clear" : "error_clear_n"}]]
}

# patch cells
lassign [location [register u_output.narrow_valid]] output_x output_y
lassign [location [register u_registers.register_read]] registers_x registers_y
dict set ports output_reset [reset_net 1 $output_x $output_y]
dict set ports register_reset [reset_net 1 $registers_x $registers_y]
set patch_nets [dict create]
foreach cell [read_patch $::env(ECO_PATCH_NETLIST)] {
    lassign $cell master name pins
    set inst [add_cell $master "eco_patch_[string trim $name _\\]"]
    foreach {pin net_name} $pins {
        if {[dict exists $ports $net_name]} {
            set net [dict get $ports $net_name]
        } elseif {[dict exists $patch_nets $net_name]} {
            set net [dict get $patch_nets $net_name]
        } else {
            set net [add_net "eco_patch_net_[string trim $net_name _]"]
            dict set patch_nets $net_name $net
        }
        connect $inst $pin $net
    }
}

# unused patch outputs
foreach port {error_clear error_clear_n} {
    set net [dict get $ports $port]
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
        set source [driver $net]
        set inst [$source getInst]
        puts $report "patch output $port has no load: [$inst getName] removed"
        set new_cells [lsearch -all -inline -not $new_cells $inst]
        odb::dbInst_destroy $inst
        incr cell_count -1
    }
}

puts $report "cells added by the netlist patch: $cell_count"

# legalizing the new cells alone
# Old cells are locked around the detailed placer and get their own status back after it (FIRM for
# the macros, taps and fixed cells).
proc detailed_placement_new {} {
    set locked {}
    foreach inst $::old_insts {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst $status
        }
    }
    detailed_placement
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}

# placement
# Each new cell goes to the mean place of the cells it connects to, old cells first, and the detailed
# placer legalizes the new cells alone. The fillers are placed again after routing.
set old_insts [$block getInsts]
foreach cell $new_cells {
    set old_insts [lsearch -all -inline -not -exact $old_insts $cell]
}
set placed [dict create]
foreach inst $old_insts {
    dict set placed [$inst getName] 1
}
for {set pass 0} {$pass < 4} {incr pass} {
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
                    lassign [location $inst] x y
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
set old_insts [$block getInsts]
foreach cell $new_cells {
    set old_insts [lsearch -all -inline -not -exact $old_insts $cell]
}

detailed_placement_new

# clock
# A new flop joins the leaf net of the nearest old flop whose clock passes no clock gate.
proc gated {net} {
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq ""} {
            return 0
        }
        set master [[$source getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return 1
        }
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            return 0
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    return 0
}

set clock_root [$block findNet clk]
set leaf_flops {}
set gated_cache [dict create]
foreach inst $old_insts {
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {![dict exists $gated_cache [$net getName]]} {
        dict set gated_cache [$net getName] [gated $net]
    }
    if {![dict get $gated_cache [$net getName]] && [string match clknet_leaf_*_clk [$net getName]]} {
        lappend leaf_flops $inst
    }
}

dict for {register flop} $new_flops {
    lassign [location $flop] x y
    set best ""
    set best_distance 1e12
    foreach inst $leaf_flops {
        lassign [location $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set leaf [pin_net $best CLK]
    connect $flop CLK $leaf
    dict set flop_leaf $register $leaf
    puts $report [format "clock of %s: %s, as %s at %.1f um" $register [$leaf getName] [$best getName] [expr {$best_distance / 1000.0}]]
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

proc leaf_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: chain element $name is not in the database"
    }
    return [[$inst findITerm CLK] getNet]
}

dict for {register flop} $new_flops {
    set leaf [dict get $flop_leaf $register]
    lassign [location $flop] x y
    set best ""
    set best_growth 1e12
    dict for {chain names} $elements {
        for {set index 1} {$index < [llength $names]} {incr index} {
            set from [lindex $names [expr {$index - 1}]]
            set to [lindex $names $index]
            if {[leaf_of $from] ne $leaf || [leaf_of $to] ne $leaf} {
                continue
            }
            lassign [location [$block findInst $from]] x0 y0
            lassign [location [$block findInst $to]] x1 y1
            set growth [expr {abs($x0 - $x) + abs($y0 - $y) + abs($x1 - $x) + abs($y1 - $y) - abs($x1 - $x0) - abs($y1 - $y0)}]
            if {$growth < $best_growth} {
                set best [list $chain $index]
                set best_growth $growth
            }
        }
    }
    if {$best eq ""} {
        error "eco: no hop of two flops on [$leaf getName] for $register"
    }
    lassign $best chain index
    set names [dict get $elements $chain]
    set next [$block findInst [lindex $names $index]]
    connect $flop SI [pin_net $next SI]
    connect $flop SE [pin_net $next SE]
    connect $next SI [pin_net $flop QN]
    set plain [string map {\\ ""} [$flop getName]]
    dict set elements $chain [linsert $names $index $plain]
    dict set element_lines $chain [linsert [dict get $element_lines $chain] $index "$plain # clk"]
    puts $report [format "scan of %s: chain %d after %s, %.1f um longer" $register $chain [lindex $names [expr {$index - 1}]] [expr {$best_growth / 1000.0}]]
}

set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chains_out "# release 1.0 chains with the flops of the ECO, written by flow/scripts/eco_patch.tcl"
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

# timing of the touched paths
set_propagated_clock [all_clocks]
proc touched_slack {label} {
    estimate_parasitics -global_routing
    set pins {}
    foreach cell $::new_cells {
        if {[$cell getName] ne "NULL"} {
            lappend pins {*}[get_pins -quiet -of_objects [get_cells [$cell getName]]]
        }
    }
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -scene $corner]
        set hold [sta::worst_slack -min -scene $corner]
        puts $::report [format "%s %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner $setup $hold]
    }
    report_checks -path_delay max -through $pins -group_path_count 5 -format end >> $::env(REPORTS_DIR)/eco_paths_$label.rpt
    report_checks -path_delay min -through $pins -group_path_count 5 -format end >> $::env(REPORTS_DIR)/eco_paths_$label.rpt
}
touched_slack placed

# repair of the new nets
# Old cells and the nets that kept their pins are held, so repair can only size the new cells and
# buffer the new and touched nets.
global_route -start_incremental
set held_nets {}
foreach inst $old_insts {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

set before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts $report "cells added by repair: [expr {[llength [$block getInsts]] - $before}]"

foreach inst $old_insts {
    $inst setDoNotTouch 0
}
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
puts $report "nets routed again: [reroute_changed]"
touched_slack repaired

set cell_list [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach cell $new_cells {
    puts $cell_list [$cell getName]
}
close $cell_list

write_db $::env(RESULTS_DIR)/eco_2_grt.odb
close $report
