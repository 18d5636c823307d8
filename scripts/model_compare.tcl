set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set side $::env(SIDE)
set result_dir $::env(RESULT_DIR)

# A model may read at most this much (ps) more slack than flat timing at any port group. Its arcs are tables
# over slew and load, and it sees its pin's capacitance where flat timing sees the port's net, so a few
# picoseconds either way are interpolation. 2 ps is a quarter of the hold uncertainty.
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 2.0}]

set groups {
    tx   {tx_*}
    rx   {rx_*}
    fft  {fft_*}
    ahb  {ahb_* irq}
    scan {scan_in* scan_out*}
}
set modes {func shift}
set corners {slow fast}

proc stop {text} {
    puts stderr "model_compare: $text"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
    if {![file exists $::env($name)]} { stop "$::env($name) does not exist" }
    return $::env($name)
}

# libraries of one corner
proc read_libraries {corner} {
    global platform
    set library_corner [dict get {slow SS fast FF} $corner]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_2048x39} {
        read_lef $platform/lef/$macro.lef
    }
    foreach vt {LVT RVT SLVT} {
        foreach group [list AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz OA_${vt}_%s_nldm_211120.lib.gz \
                           SIMPLE_${vt}_%s_nldm_211120.lib.gz] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $library_corner]
        }
        read_liberty $::env(SEQUENTIAL_DIR)/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram7_2048x39} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# {name direction width} of every port of the netlist's top module
proc netlist_ports {netlist} {
    set file [open $netlist]
    set ports {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
            set width [expr {$msb eq "" ? 0 : abs($msb - $lsb) + 1}]
            lappend ports [list $name $direction $width]
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\S+\s+\S+\s*\($} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} { stop "no ports found in $netlist" }
    return $ports
}

# Worst setup and hold slack from or to every port of the groups, as {port {group direction setup hold}}, with
# "none" where no constrained path exists. The slacks come from paths, not from the port's vertex, because an
# unread input port reads a finite vertex slack.
proc worst_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1]
    set slacks [lmap end $ends { get_property $end slack }]
    return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}

proc port_slacks {} {
    global groups
    set found {}
    foreach {group patterns} $groups {
        foreach port [get_ports -quiet $patterns] {
            set direction [get_property $port direction]
            set way [dict get {input -from output -to} $direction]
            set setup [worst_slack $way $port -path_delay max]
            set hold [worst_slack $way $port -path_delay min]
            dict set found [get_full_name $port] [list $group $direction $setup $hold]
        }
    }
    return $found
}

switch $side {
    flat {
        set mode $::env(MODE)
        set corner $::env(CORNER)
        read_libraries $corner
        read_verilog [need NETLIST_FILE]
        link_design pim_canceller

        # The constraints are read before the clocks are propagated, so the port budgets count from the clock
        # ports, as they must for the model, which has no registers to take a mean arrival from. Input hold and
        # output setup then read about one insertion delay below the sign-off figures, alike on both sides.
        read_sdc [need SDC_FILE]
        set_propagated_clock [all_clocks]
        read_spef [need SPEF_FILE]
    }
    model {
        set mode $::env(MODE)
        set corner $::env(CORNER)
        read_libraries $corner
        read_lef [need LEF_FILE]
        read_liberty [need MODEL_FILE]

        # wrapper with the block as one cell
        set wrapper $result_dir/${mode}_${corner}_wrapper.v
        set ports [netlist_ports [need NETLIST_FILE]]
        set file [open $wrapper w]
        puts $file "module pim_canceller_wrapper ([join [lmap port $ports { lindex $port 0 }] {, }]);"
        foreach port $ports {
            lassign $port name direction width
            puts $file [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
        }
        puts $file "  pim_canceller u_block ([join [lmap port $ports { format .%s(%s) [lindex $port 0] [lindex $port 0] }] {, }]);"
        puts $file "endmodule"
        close $file

        read_verilog $wrapper
        link_design pim_canceller_wrapper
        read_sdc [need SDC_FILE]
        set_propagated_clock [all_clocks]
    }
    compare {
    }
    default {
        stop "SIDE must be flat, model or compare, not $side"
    }
}

if {$side ne "compare"} {
    set slacks [port_slacks]
    set file [open $result_dir/${mode}_${corner}_$side.txt w]
    dict for {port values} $slacks {
        puts $file [list $port {*}$values]
    }
    close $file
    exit 0
}

# comparison
proc load_result {name} {
    global result_dir
    if {![file exists $result_dir/$name.txt]} { stop "$result_dir/$name.txt does not exist" }
    set file [open $result_dir/$name.txt]
    set found {}
    while {[gets $file line] >= 0} {
        if {[llength $line] != 5} { stop "$name.txt: cannot read the line '$line'" }
        dict set found [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    if {![dict size $found]} { stop "$name.txt holds no port" }
    return $found
}

proc worse {a b} {
    expr {$a eq "none" ? $b : $b eq "none" ? $a : min($a, $b)}
}

proc figure {value} {
    expr {$value eq "none" ? "-" : [format %.1f $value]}
}

set failures {}
set report [open $result_dir/model_compare.rpt w]
foreach mode $modes {
    foreach corner $corners {
        set model [load_result ${mode}_${corner}_model]
        set flat [load_result ${mode}_${corner}_flat]
        set case "$mode [dict get {slow SS fast FF} $corner]"

        # ports
        set worst {}
        dict for {port values} $flat {
            lassign $values group direction flat_setup flat_hold
            if {![dict exists $model $port]} {
                lappend failures "$case: $port is missing from the model"
                continue
            }
            lassign [dict get $model $port] - - model_setup model_hold
            foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
                if {$model_slack eq "none" && $flat_slack ne "none"} {
                    lappend failures "$case: $port has no $check arc in the model"
                } elseif {$flat_slack eq "none" && $model_slack ne "none"} {
                    lappend failures "$case: $port has a $check arc in the model but no $check path in the flat netlist"
                }
                foreach side {model flat} slack [list $model_slack $flat_slack] {
                    set key [list $group $direction $check $side]
                    dict set worst {*}$key [worse [expr {[dict exists $worst {*}$key] ? [dict get $worst {*}$key] : "none"}] $slack]
                }
            }
        }

        # port groups
        puts $report $case
        puts $report [format "  %-5s %-7s %9s %9s %7s %9s %9s %7s" group ports "setup mdl" flat diff "hold mdl" flat diff]
        foreach {group patterns} $groups {
            if {![dict exists $worst $group]} {
                lappend failures "$case: no port of the $group group in the flat netlist"
                continue
            }
            foreach direction {input output} {
                if {![dict exists $worst $group $direction]} continue
                set line [format "  %-5s %-7s" $group [dict get {input in output out} $direction]]
                foreach check {setup hold} {
                    set model_slack [dict get $worst $group $direction $check model]
                    set flat_slack [dict get $worst $group $direction $check flat]
                    if {$model_slack eq "none" || $flat_slack eq "none"} {
                        lappend failures "$case: $group [dict get {input inputs output outputs} $direction] have no $check path ([expr {$model_slack eq "none" ? "model" : "flat netlist"}])"
                        append line [format " %9s %9s %7s" [figure $model_slack] [figure $flat_slack] -]
                        continue
                    }
                    set difference [expr {$model_slack - $flat_slack}]
                    append line [format " %9.1f %9.1f %+7.1f" $model_slack $flat_slack $difference]
                    if {$difference > $tolerance} {
                        lappend failures [format "%s: %s %s %s slack of the model is %.1f ps better than flat (tolerance %.1f ps)" \
                            $case $group [dict get {input inputs output outputs} $direction] $check $difference $tolerance]
                    }
                }
                puts $report $line
            }
        }
        puts $report ""
    }
}
close $report

set file [open $result_dir/model_compare.rpt]
puts -nonewline [read $file]
close $file
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} {
    puts "model_compare: [llength $failures] failures"
    exit 1
}
puts "model_compare: every port group of the four models is within $tolerance ps of flat timing or more pessimistic"
