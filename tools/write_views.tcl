read_db $::env(ODB_FILE)

if {[info exists ::env(DEF_FILE)]} {
    write_def $::env(DEF_FILE)
}

# ports that the reference of the equivalence check lacks
if {[info exists ::env(REMOVE_PORTS)]} {
    set removed 0
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match $::env(REMOVE_PORTS) [$port getName]]} {
            odb::dbBTerm_destroy $port
            incr removed
        }
    }
    puts "write_views: $removed ports matching $::env(REMOVE_PORTS) removed"
}

if {[info exists ::env(VERILOG_FILE)]} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG_FILE)
}
