set project [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$project/build/pim_canceller/layout/final.def"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$project/flow/constraints/pim_canceller.sdc"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$project/build/checks"}]

# limits at the slow corner (PIM canceller specification, section Clock tree)
set insertion_limit 350.0
set skew_limit 80.0

proc stop {text} {
    puts stderr "clock_report: $text"
    exit 1
}

if {![file exists $def_file]} {
    stop "$def_file does not exist"
}
switch $corner {
    slow { set library_corner SS }
    fast { set library_corner FF }
    default { stop "CORNER must be slow or fast, not $corner" }
}

source [file join [file dirname [info script]] read_layout.tcl]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# sinks
if {![llength [get_clocks -quiet clk]]} {
    stop "the constraints define no clock clk"
}
set sinks [lmap pin [all_registers -clock clk -clock_pins -edge_triggered] { get_full_name $pin }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/clk"]
    if {[llength $pin] && "clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        lappend sinks [get_full_name $pin]
    }
}
set sinks [lsort -unique $sinks]
if {![llength $sinks]} {
    stop "clk reaches no register or SRAM clock pin"
}

# SRAM clock gates
# Each SRAM clock pin must be driven by a clock gate that drives nothing else and whose own clock
# comes from the ungated clk tree, through buffers and inverters alone.
proc ungated_root {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set gate_lines {}
set gate_faults {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set sram_pin "[string map {\\ {}} [$inst getName]]/clk"
    set net [[$inst findITerm clk] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
        lappend gate_faults "$sram_pin has no driver"
        continue
    }
    set gate [$driver getInst]
    set gate_name [string map {\\ {}} [$gate getName]]
    set master [[$gate getMaster] getName]
    set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 2}]
    if {![string match ICG* $master]} {
        lappend gate_faults "$sram_pin is on [$net getName], driven by $master $gate_name and not by a clock gate"
    } elseif {$others} {
        lappend gate_faults "$sram_pin shares its clock gate $gate_name with $others other pins"
    } elseif {[ungated_root [[$gate findITerm CLK] getNet]] ne "clk"} {
        lappend gate_faults "$sram_pin is behind $gate_name, whose clock does not come from the ungated clk tree"
    } else {
        lappend gate_lines [format "  %-40s gate %s on %s" $sram_pin $gate_name [[[$gate findITerm CLK] getNet] getName]]
    }
}
if {![llength $gate_lines] && ![llength $gate_faults]} {
    stop "the layout holds no SRAM"
}
if {[llength $gate_faults]} {
    foreach fault $gate_faults {
        puts "FAIL  $fault"
    }
    exit 1
}

# parasitics
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set unrouted 0
foreach name $sinks {
    set split_at [string last / $name]
    set inst [dict get $instances [string range $name 0 $split_at-1]]
    set net [[$inst findITerm [string range $name $split_at+1 end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$parasitics eq "extract"} {
    if {$unrouted} {
        stop "$unrouted of [llength $sinks] clock pins are on unrouted nets, so there is nothing to extract"
    }
    file mkdir $report_dir
    set spef_file $report_dir/clock_report.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    set origin "extracted ([file tail $spef_file])"
} elseif {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set origin "estimated from placement"
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
    set origin "read from [file tail $parasitics]"
} else {
    stop "PARASITICS must be extract, placement or a SPEF file, not $parasitics"
}

# A SPEF of another layout leaves drivers of the tree without parasitics, so any such driver fails the run.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set clock_ports [lmap port [get_property [get_clocks clk] sources] { get_full_name $port }]
set bare 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {([llength $pin] && [sta::is_clock $pin]) || $name in $clock_ports} {
        incr bare
    }
}
if {$bare} {
    stop "$bare drivers of the clock tree have no parasitics"
}

# The targets describe the tree itself, so the derates of the constraints are taken off. Sign-off
# timing keeps them.
unset_timing_derate

# arrivals
set arrivals {}
set unclocked {}
foreach name $sinks {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    lappend arrivals [list $arrival $name]
}
if {[llength $unclocked]} {
    stop "[llength $unclocked] sinks have no clk arrival, for example [lindex $unclocked 0]"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set sram_count [llength [lsearch -all -glob $sinks */clk]]

puts "clock_report: clk at the $corner corner, parasitics $origin"
puts [format "  sinks        %d (%d registers, %d SRAMs)" [llength $sinks] [expr {[llength $sinks] - $sram_count}] $sram_count]
puts [format "  insertion    %.1f ps at %s" $latest $latest_pin]
puts [format "  earliest     %.1f ps at %s" $earliest $earliest_pin]
puts [format "  skew         %.1f ps" $skew]
foreach macro_pin [lsearch -all -inline -glob $sinks */clk] {
    puts [format "  %-40s %.1f ps" $macro_pin [get_property [get_pins $macro_pin] arrival_max_rise]]
}
foreach line $gate_lines {
    puts $line
}

# verdict
if {$corner ne "slow"} {
    puts "clock_report: reported only, the targets apply at the slow corner"
    exit 0
}
set misses 0
if {$latest > $insertion_limit} {
    puts [format "FAIL  insertion delay %.1f ps is over %.0f ps" $latest $insertion_limit]
    incr misses
}
if {$skew > $skew_limit} {
    puts [format "FAIL  skew %.1f ps is over %.0f ps" $skew $skew_limit]
    incr misses
}
if {$misses} {
    exit 1
}
puts [format "clock_report: insertion %.1f ps (at most %.0f) and skew %.1f ps (at most %.0f) met" $latest $insertion_limit $skew $skew_limit]
