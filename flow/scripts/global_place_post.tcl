source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
