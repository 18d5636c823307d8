set project [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$project/build/pim_canceller/layout/place.def"}]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$project/flow/config.mk"}]

set ::failures 0
proc miss {text} {
    incr ::failures
    puts "FAIL  $text"
}
proc pass {text} {
    puts "ok    $text"
}
proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# flow settings
# A derivative's settings include the default's from the same folder and then set their own values.
proc read_settings {file settings} {
    set config [open $file]
    while {[gets $config line] >= 0} {
        if {[regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> included]} {
            set settings [read_settings [file join [file dirname $file] $included] $settings]
        } elseif {[regexp {^\s*include\s} $line]} {
            puts stderr "check_floorplan: $file: include that is not in the flow folder: $line"
            exit 1
        } elseif {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
    return $settings
}
set settings [read_settings $config_file {}]
foreach name {DIE_AREA CORE_AREA MACRO_PLACE_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER PILOT_CHANNEL
              FLOORPLAN_UTILIZATION FLOORPLAN_UTILIZATION_ALLOWANCE FLOORPLAN_ASPECT} {
    if {![dict exists $settings $name]} {
        puts stderr "check_floorplan: $name is not set in $config_file"
        exit 1
    }
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_2048x39} {
    read_lef $platform/lef/$macro.lef
}
if {[catch {read_def $def_file} message]} {
    puts stderr "check_floorplan: $message"
    exit 1
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
# The core may be snapped inward to the site grid by up to one site and one row.
set die_expected [lmap value [dict get $settings DIE_AREA] { expr {round($value * $units)} }]
set die_found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$die_found eq $die_expected} {
    pass "die area [dict get $settings DIE_AREA]"
} else {
    miss "die area [lmap value $die_found { microns $value }], flow settings [dict get $settings DIE_AREA]"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [lmap value [dict get $settings CORE_AREA] { expr {round($value * $units)} }] x0 y0 x1 y1
if {[$core xMin] >= $x0 && [$core xMin] - $x0 < $site_width && [$core yMin] >= $y0 && [$core yMin] - $y0 < $row_height &&
    [$core xMax] <= $x1 && $x1 - [$core xMax] < $site_width && [$core yMax] <= $y1 && $y1 - [$core yMax] < $row_height} {
    pass "core area [dict get $settings CORE_AREA]"
} else {
    miss "core area [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]], flow settings [dict get $settings CORE_AREA]"
}

# routing layers
foreach {name layer} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {[dict get $settings $name] eq $layer} {
        pass "$name $layer"
    } else {
        miss "$name is [dict get $settings $name], not $layer"
    }
}

# aspect ratio of the core
lassign [dict get $settings FLOORPLAN_ASPECT] aspect_min aspect_max
set aspect [expr {double([$core dy]) / [$core dx]}]
set text [format "core %.3f um tall and %.3f um wide, aspect ratio %.3f" [microns [$core dy]] [microns [$core dx]] $aspect]
if {$aspect >= $aspect_min && $aspect <= $aspect_max} {
    pass "$text"
} else {
    miss "$text (allowed $aspect_min to $aspect_max)"
}

# utilization
# The default core is sized for 54% of cells and SRAMs (PIM canceller specification, section Floorplan);
# scan, tap cells and placement repair may add up to ten points by the placed design. A derivative sets
# its own target and allowance (section "The compact derivative").
set target [dict get $settings FLOORPLAN_UTILIZATION]
set allowance [dict get $settings FLOORPLAN_UTILIZATION_ALLOWANCE]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
set text [format "utilization %.1f%% against a target of %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
if {$utilization <= $target + $allowance && $utilization >= $target - $allowance} {
    pass $text
} else {
    miss "$text (allowed [expr {round(100 * ($target - $allowance))}] to [expr {round(100 * ($target + $allowance))}]%)"
}

# macros
# Alignment SRAMs stand on the west edge with their pins facing east, pilot SRAMs on the east edge
# with their pins facing west. The pins face the side of the macro on which their shapes lie.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set expected_macros {fakeram_256x128 {2 west east} fakeram7_2048x39 {2 east west}}
dict for {master_name expected} $expected_macros {
    lassign $expected count side facing
    set found [lsearch -all -inline -exact [lmap inst $macros { [$inst getMaster] getName }] $master_name]
    if {[llength $found] != $count} {
        miss "[llength $found] instances of $master_name, expected $count"
    }
}
foreach inst $macros {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $expected_macros $master_name]} {
        miss "$name is an unexpected macro ($master_name)"
        continue
    }
    lassign [dict get $expected_macros $master_name] count side facing
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set found_side [expr {$centre < $middle ? "west" : "east"}]
    set pins_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    set pins_centre [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
    set found_facing [expr {$pins_centre > $centre ? "east" : "west"}]
    set text "$name ($master_name) [$inst getOrient] on the $found_side side, pins facing $found_facing"
    if {$found_side eq $side && $found_facing eq $facing} {
        pass $text
    } else {
        miss "$text, expected $side side facing $facing"
    }
}

# keep-outs
# No cell may lie within the halo of a macro, and macros keep their halo from each other.
lassign [lmap value [dict get $settings MACRO_PLACE_HALO] { expr {round($value * $units)} }] halo_x halo_y
set keepouts [lmap inst $macros {
    set box [$inst getBBox]
    list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$inst getName] eq $name} continue
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 20} {
                puts "      [$inst getName] at [microns [$box xMin]] [microns [$box yMin]] inside the keep-out of $name"
            }
        }
    }
}
set text "macro keep-outs of [microns $halo_x] by [microns $halo_y] um"
if {$intruders} {
    miss "$intruders cells inside $text"
} else {
    pass "$text clear"
}

# macro places
# The alignment SRAMs stand flush with the west edge of the core, one at its south end and one within
# a 2.16 um step of its north end. The pilot SRAMs stand at the south edge, the outer one within a
# site of the east edge and the inner one west of it across the channel that the flow setting
# PILOT_CHANNEL gives, to within a site (PIM canceller specification, section Floorplan).
set step [expr {round(2.16 * $units)}]
set alignment [lsort -integer -index 1 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    list $inst [[$inst getBBox] yMin]
}]]
set pilot [lsort -integer -index 1 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
    list $inst [[$inst getBBox] xMin]
}]]
if {[llength $alignment] == 2} {
    lassign [lmap pair $alignment { [lindex $pair 0] getBBox }] lower upper
    set text "alignment SRAMs at x = [microns [$lower xMin]] um, y = [microns [$lower yMin]] and [microns [$upper yMin]] um"
    if {[$lower xMin] == [$core xMin] && [$upper xMin] == [$core xMin] && [$lower yMin] == [$core yMin] &&
        [$upper yMax] <= [$core yMax] && [$core yMax] - [$upper yMax] < $step} {
        pass "$text, at the west corners of the core"
    } else {
        miss "$text, not flush with the west corners of the core"
    }
}
if {[llength $pilot] == 2} {
    lassign [lmap pair $pilot { [lindex $pair 0] getBBox }] inner outer
    set channel [expr {[$outer xMin] - [$inner xMax]}]
    set expected [expr {round([dict get $settings PILOT_CHANNEL] * $units)}]
    set text "pilot SRAMs at x = [microns [$inner xMin]] and [microns [$outer xMin]] um, channel [microns $channel] um"
    if {[$inner yMin] == [$core yMin] && [$outer yMin] == [$core yMin] && [$outer xMax] <= [$core xMax] &&
        [$core xMax] - [$outer xMax] < $site_width && abs($channel - $expected) < $site_width} {
        pass "$text, at the south-east corner of the core"
    } else {
        miss "$text, expected flush with the south and east edges of the core and a channel of [dict get $settings PILOT_CHANNEL] um"
    }
}

# pins
set pin_rules {
    tx_*    west  M6
    rx_*    west  M6
    clk     west  M6
    rst_n   west  M6
    fft_*   east  M6
    ahb_*   north M5
    irq     north M5
    hclk    north M5
    hresetn north M5
    scan_*  south M5
}
set pin_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set rule {}
    foreach {pattern side layer} $pin_rules {
        if {[string match $pattern $name]} {
            set rule [list $side $layer]
            break
        }
    }
    if {![llength $rule]} {
        incr pin_misses
        puts "      $name has no specified edge"
        continue
    }
    lassign $rule side layer
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        incr pin_misses
        puts "      $name is not placed"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set found_layer [[$box getTechLayer] getName]
            set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set found_side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            set gap [dict get $distances $found_side]
            if {$found_side ne $side || $gap != 0 || $found_layer ne $layer} {
                incr pin_misses
                puts "      $name on $found_layer at the $found_side edge ([microns $gap] um inside), expected $side $layer"
            }
        }
    }
}
if {$pin_misses} {
    miss "$pin_misses of $pin_count ports off their edge or layer"
} else {
    pass "$pin_count ports on their edges and layers"
}

# scan
# Chains 0 to 7 run on clk and chain 8 on hclk. Buffers and inverters on the way are looked through.
proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}
proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc sinks {net} {
    set found {}
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_repeater [$iterm getInst]]} {
            lappend found {*}[sinks [repeater_output [$iterm getInst]]]
        } else {
            lappend found [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    return $found
}
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set scan_flops [lsearch -all -inline -glob -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] SDFH*]
set scan_flops [lmap pair $scan_flops { lindex $pair 0 }]
set enable_misses 0
foreach inst $scan_flops {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        incr enable_misses
    }
}
if {![llength $scan_flops]} {
    miss "no scan flops"
} elseif {$enable_misses} {
    miss "$enable_misses of [llength $scan_flops] scan flops have SE apart from scan_en"
} else {
    pass "[llength $scan_flops] scan flops, SE from scan_en"
}

set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}
if {!$stitched} {
    puts "skip  scan chains: no scan flop has SI connected, so the chains are not stitched yet"
} else {
    set visited {}
    for {set chain 0} {$chain < 9} {incr chain} {
        set clock [expr {$chain < 8 ? "clk" : "hclk"}]
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set ended ""
        while {$ended eq ""} {
            set next {}
            set out {}
            foreach sink [sinks $net] {
                lassign $sink kind term
                if {$kind eq "port" && [string match scan_out* [$term getName]]} {
                    lappend out [$term getName]
                } elseif {$kind eq "iterm" && [[$term getMTerm] getName] eq "SI"} {
                    lappend next [$term getInst]
                }
            }
            if {[llength $next] == 1 && ![llength $out]} {
                set inst [lindex $next 0]
                if {[dict exists $visited [$inst getName]]} {
                    set ended "a loop at [$inst getName]"
                    break
                }
                dict set visited [$inst getName] $chain
                incr length
                if {[source_port [[$inst findITerm CLK] getNet]] ne $clock} {
                    set ended "[$inst getName], which is not clocked by $clock"
                    break
                }
                set net [[$inst findITerm QN] getNet]
            } elseif {![llength $next] && [llength $out] == 1 && [lindex $out 0] eq "scan_out\[$chain\]"} {
                set ended [lindex $out 0]
            } else {
                set ended "a fork or open end after $length flops"
            }
        }
        if {$ended eq "scan_out\[$chain\]" && $length > 0} {
            pass "scan chain $chain on $clock, $length flops"
        } else {
            miss "scan chain $chain on $clock ends at $ended"
        }
    }
    set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
    if {$unchained} {
        miss "$unchained scan flops in no chain"
    } else {
        pass "every scan flop in a chain"
    }
}

if {$::failures} {
    puts "check_floorplan: $::failures checks failed on $def_file"
    exit 1
}
puts "check_floorplan: all checks passed on $def_file"
