# A stage database at SS for the stage reports: the database, the slow corner's libraries, the
# constraints and wires estimated from placement. Once the tree is built the clocks are propagated,
# and the port budgets follow the mean register arrival. The sourcing script defines stop and
# platform, and names the files in ODB_FILE and SDC_FILE.
set library_corner SS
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
