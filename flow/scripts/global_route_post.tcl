# scan enable tree, and port buffers that the repair at global route took out
global_route -start_incremental
source [file join [file dirname [info script]] scan_enable_repair.tcl]
set port_buffer_masters {^(BUF|HB|INV|CKINV)}
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
global_route -end_incremental
