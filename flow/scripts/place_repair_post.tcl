# port buffers taken out by the repair
# Timing repair after placement removes buffers, port buffers among them, so they are put back and
# legalized before the placement report.
set port_buffer_masters {^(BUF|HB|INV|CKINV)}
source [file join [file dirname [info script]] port_buffers.tcl]
if {$restored} {
    detailed_placement
}

source [file join [file dirname [info script]] place_report.tcl]
