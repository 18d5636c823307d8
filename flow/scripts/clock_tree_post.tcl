set block [ord::get_db_block]

# SRAM clock pins onto the register tree
# Each SRAM takes the leaf net nearest to its clock pin among those that drive only registers of
# the same clock, not gated ones.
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

foreach entry $::sram_clock_pins {
    lassign $entry name root
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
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
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock tree: no register leaf of $root for $name"
    }
    $pin connect $best
    puts [format "clock tree: %s clock on %s, %.1f um from its driver" $name [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}

# constraints after the tree
# The port delays follow the mean register clock arrival once the tree is built, so the constraints
# are read again here, once in this session.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# scan enable tree
source [file join [file dirname [info script]] scan_enable_repair.tcl]

# timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -scenes slow -digits 1 > $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_latency -scenes slow -digits 1 >> $::env(REPORTS_DIR)/4_clock_tree.rpt
