# clock wires
# The trunk runs on M5, so clock nets are estimated with its resistance in place of the platform's
# default, which is about three times higher.
set_wire_rc -clock -layer M5

# clock gates
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_L"] {
    replace_cell $inst ICGx4_ASAP7_75t_L
}

# SRAM clock gates off the tree
# The tree builder gives macros a tree of their own, which clocks the SRAMs well ahead of their
# registers. Each SRAM is clocked through a gate of its own, whose clock pin is taken off here and
# put in the place of a register leaf buffer once the tree is built.
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "clock tree: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "clock tree: the clock gate of [$inst getName] drives more than the SRAM"
    }
    set gate [$driver getInst]
    set pin [$gate findITerm CLK]
    set root [expr {[$pin getNet] eq "NULL" ? {} : [[$pin getNet] getBTerms]}]
    if {[llength $root] != 1} {
        error "clock tree: the clock pin of [$gate getName] is not on a clock port"
    }
    lappend ::sram_clock_gates [list [$gate getName] [[lindex $root 0] getName] [$inst getName]]
    $pin disconnect
}
if {![llength $::sram_clock_gates]} {
    error "clock tree: no SRAM clock gate found"
}
puts "clock tree: [llength $::sram_clock_gates] SRAM clock gates taken off"
