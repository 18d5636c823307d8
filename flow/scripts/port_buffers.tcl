# port buffers lost in placement
# Timing-driven global placement can take out a port buffer that buffer_ports put in, which leaves
# the port on logic. Each data port gets its buffer back here. The scan ports are left to the
# chain stitch and the scan enable tree.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
# After a timing repair an inverter that the repair put on the port serves as its buffer, so the hooks
# after a repair widen the pattern to inverters and put back only buffers that were taken out.
if {![info exists port_buffer_masters]} {
    set port_buffer_masters {^(BUF|HB)}
}
set restored 0
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports $name] >= 0} continue
    if {[string match scan_* $name]} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$port getIoType] eq "INPUT" && [$iterm isOutputSignal]} continue
        if {[$port getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
        lappend loads $iterm
        if {[regexp $port_buffer_masters [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered || ![llength $loads]} continue
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx3_ASAP7_75t_SL \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_buffer -net_name port_net
    puts "port buffers: $name buffered again"
    incr restored
}
puts "port buffers: $restored ports buffered again"
