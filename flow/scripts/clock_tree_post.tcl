set block [ord::get_db_block]

# SRAM clock gates onto the register tree
# Each gate takes the place of the leaf buffer nearest to it among those that drive only ungated
# registers of the same clock. Its clock pin joins the net into that buffer, so that the gate adds
# what the buffer adds and the SRAM is clocked with the registers.
proc leaf_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_root_of {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [leaf_driver_of $net]
        if {$driver eq "" || ![regexp {^BUF|^INV} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

foreach entry $::sram_clock_gates {
    lassign $entry name root sram
    set pin [[$block findInst $name] findITerm CLK]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
        error "clock tree: the clock pin of $name has no location"
    }
    set best ""
    set best_distance ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
        set driver [leaf_driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            } else {
                incr others
            }
        }
        if {$registers == 0 || $others > 0} continue
        if {[clock_root_of $net] ne $root} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock tree: no ungated leaf buffer of $root for $name"
    }
    set input [[$best findITerm A] getNet]
    $pin connect $input
    puts [format "clock tree: %s clock gate on %s, the input of leaf buffer %s, %.1f um away" $sram \
        [$input getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# constraints after the tree
# The port delays follow the mean register clock arrival once the tree is built, so the constraints
# are read again here, once in this session.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# scan chains by leaf net
source [file join [file dirname [info script]] scan_restitch.tcl]

# scan enable tree
source [file join [file dirname [info script]] scan_enable_repair.tcl]

# timing repair
# the repair can take out port buffers, which are put back before legalization
repair_timing_helper
set port_buffer_masters {^(BUF|HB|INV|CKINV)}
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -scenes slow -digits 1 > $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_latency -scenes slow -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
