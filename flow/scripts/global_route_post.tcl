# scan enable tree
global_route -start_incremental
source [file join [file dirname [info script]] scan_enable_repair.tcl]
detailed_placement
global_route -end_incremental
