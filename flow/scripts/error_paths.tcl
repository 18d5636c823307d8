source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] error_flop_paths.tcl]

# the ECO stage's estimate, on the global routes kept in the routed database
global_route -start_incremental
global_route -end_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set paths $::env(REPORTS_DIR)/error_paths.rpt
file delete $paths
report_error_flop_paths $paths
