source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_grt.odb eco_start.sdc
set_propagated_clock [all_clocks]

# detailed routes of the changed nets
# The router loads the wires of every other net and routes only the nets whose wires were removed.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
