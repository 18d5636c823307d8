set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# slow corner libraries
# The first library sets the units, so the flops come first. The macros come last.
source [file join [file dirname [info script]] libraries.tcl]
foreach macro $::env(MACRO_NAMES) {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef -library $lef_dir/$macro.lef
}

# cell choice
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN for the scan swap after the floorplan.
# The LVT buffers are read only for the driving cells of the constraints.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* BUF*_ASAP7_75t_L INV*_ASAP7_75t_L CKINV*_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# register handling
# Registers that are constant or equal from reset stay, so that every register of the RTL pairs by name
# with its flop at sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# unit names
set_keep_hierarchy -all -across

# The reset synchronizers keep their borders, so that the scan_mode select of the reset stays one gate
# that case analysis can close. Optimised across the border, the clk side was built with rst_n reaching
# every reset through a gate that only the second stage's output masks, which timing sees as a path.
set_keep_hierarchy pim_reset_sync

read_rtl -top $top {*}$::env(VERILOG_FILES)
link_design $top

# instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# port budgets from the registers' clock
# A given latency ends gatesyn's tree estimate, and the port delays then count from the same clock arrival as the
# registers, as in placement and sign-off. Without it the ports count from the clock's source and the registers from
# the estimated tree, which makes register-to-port paths short by the tree's depth. The value cancels on every path,
# but it must be above 0, because at 0 the tree behind the clock gates is dropped as well.
if {[info exists ::env(SYNTH_CLOCK_LATENCY)] && $::env(SYNTH_CLOCK_LATENCY) ne ""} {
    set clock_latency $::env(SYNTH_CLOCK_LATENCY)
    if {![string is double -strict $clock_latency] || $clock_latency <= 0} {
        error "SYNTH_CLOCK_LATENCY '$clock_latency' is no latency in ps above 0"
    }
    set_clock_latency $clock_latency [all_clocks]
}

# options of a speed grade's synthesis, from its flow settings
set synthesis_options {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    lappend synthesis_options -effort $::env(SYNTH_EFFORT)
}
if {[info exists ::env(SYNTH_POWER_WEIGHT)] && $::env(SYNTH_POWER_WEIGHT) ne ""} {
    lappend synthesis_options -power $::env(SYNTH_POWER_WEIGHT)
}
synthesize -stages $out_dir/stages {*}$synthesis_options

write_netlist -flat -paths $out_dir/$top.v

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt

# cells by unit
# A unit is the first instance of the path, or the first two where a generate loop names the first.
set netlist [open $out_dir/$top.v]
set units {}
while {[gets $netlist line] >= 0} {
    if {![regexp {^  (\S+) \\?(\S+) +\($} $line -> master name]} continue
    set parts [split $name .]
    set unit [lindex $parts 0]
    if {[llength $parts] == 1} {
        set unit (top)
    } elseif {![string match u_* $unit] && [llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
        set unit [join [lrange $parts 0 1] .]
    }
    set flop [regexp {^(DFF|SDF|DHL|DLL)} $master]
    set vt [expr {[regexp {_SL$} $master] ? "slvt" : [regexp {_L$} $master] ? "lvt" : [regexp {_R$} $master] ? "rvt" : "macro"}]
    dict incr units $unit
    dict incr flops $unit $flop
    dict incr vts $vt
}
close $netlist

set total 0
set total_flops 0
dict for {unit count} $units {
    incr total $count
    incr total_flops [dict get $flops $unit]
}
set report [open $out_dir/cells_by_unit.rpt w]
puts $report [format "%-24s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %8d %8d" $unit [dict get $units $unit] [dict get $flops $unit]]
}
puts $report [format "%-24s %8d %8d" total $total $total_flops]
foreach vt {lvt rvt slvt macro} {
    set count [expr {[dict exists $vts $vt] ? [dict get $vts $vt] : 0}]
    puts $report [format "%-24s %8d %7.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
