# clock wires
# The trunk runs on M5, so clock nets are estimated with its resistance in place of the platform's
# default, which is about three times higher.
set_wire_rc -clock -layer M5

# clock gates
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_L"] {
    replace_cell $inst ICGx4_ASAP7_75t_L
}

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks the SRAMs well ahead of their
# registers. Their pins are taken off here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off"
