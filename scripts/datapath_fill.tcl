# Fill of the datapath rows and of the slice bands on a placed or routed layout.
#
# The datapath is the full core height between the halo of the alignment SRAMs (west) and the halo of
# the inner pilot SRAM (east), as the bit-slice script finds it. The slice bands are its regions. The
# report gives the cell area and fill of the bands and of the datapath rows outside them, and of the
# other parts of the core: the pilot channel, the rows above the pilot SRAMs and the rows between the
# alignment SRAMs. Cells count by their centre; tap, fill and decap cells are left out.
#
# DEF_FILE (or ODB_FILE) names the layout. With DATAPATH_FILL_MAX set, the fill of the datapath rows
# outside the bands is checked against it and the script exits 1 above it.
set project [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

if {[info exists ::env(ODB_FILE)]} {
    read_db $::env(ODB_FILE)
    set source $::env(ODB_FILE)
} elseif {[info exists ::env(DEF_FILE)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_2048x39} {
        read_lef $platform/lef/$macro.lef
    }
    if {[catch {read_def $::env(DEF_FILE)} message]} {
        puts stderr "datapath_fill: $message"
        exit 1
    }
    set source $::env(DEF_FILE)
} else {
    puts stderr "datapath_fill: set DEF_FILE or ODB_FILE"
    exit 1
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set row_halo 2.0
if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
    set row_halo $::env(MACRO_ROWS_HALO_X)
}
set row_halo [expr {round($row_halo * $units)}]

# macros, west and east of the core's middle
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_macros {}
set east_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $middle} {
        lappend west_macros $box
    } else {
        lappend east_macros [list [$box xMin] $box]
    }
}
if {![llength $west_macros] || [llength $east_macros] != 2} {
    puts stderr "datapath_fill: expected alignment SRAMs on the west side and two pilot SRAMs on the east side"
    exit 1
}
set west [$core xMin]
foreach box $west_macros {
    set west [expr {max($west, [$box xMax] + $row_halo)}]
}
set east_macros [lsort -integer -index 0 $east_macros]
set inner [lindex $east_macros 0 1]
set outer [lindex $east_macros 1 1]
set east [expr {[$inner xMin] - $row_halo}]
set pilot_top [expr {max([$inner yMax], [$outer yMax]) + $row_halo}]
set west_low [lsort -integer [lmap box $west_macros { $box yMax }]]
set west_high [lsort -integer [lmap box $west_macros { $box yMin }]]

# parts of the core, as rectangles: name x0 y0 x1 y1
set parts [list \
    datapath $west [$core yMin] $east [$core yMax] \
    channel [expr {[$inner xMax] + $row_halo}] [$core yMin] [expr {[$outer xMin] - $row_halo}] [expr {$pilot_top - $row_halo}] \
    above_pilot [expr {[$inner xMin] - $row_halo}] $pilot_top [$core xMax] [$core yMax] \
    between_alignment [$core xMin] [expr {[lindex $west_low 0] + $row_halo}] [expr {$west}] [expr {[lindex $west_high end] - $row_halo}]]

# slice bands
set bands {}
foreach region [$block getRegions] {
    if {![string match slice_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set band_area 0.0
foreach band $bands {
    lassign $band x0 y0 x1 y1
    set band_area [expr {$band_area + double($x1 - $x0) * ($y1 - $y0)}]
}

proc inside {x y x0 y0 x1 y1} {
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

set cell_area [dict create bands 0.0]
foreach {name x0 y0 x1 y1} $parts {
    dict set cell_area $name 0.0
}
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]] ||
        [string match FILLER* [$master getName]]} continue
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total [expr {$total + $area}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_band 0
    foreach band $bands {
        if {[inside $x $y {*}$band]} {
            set in_band 1
            break
        }
    }
    if {$in_band} {
        dict set cell_area bands [expr {[dict get $cell_area bands] + $area}]
        continue
    }
    foreach {name x0 y0 x1 y1} $parts {
        if {[inside $x $y $x0 $y0 $x1 $y1]} {
            dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
            break
        }
    }
}

proc um2 {value} {
    expr {$value / ($::units * $::units)}
}
puts [format "datapath_fill: %s" $source]
puts [format "datapath_fill: core %.3f x %.3f um, standard cells %.1f um2" \
    [expr {[$core dx] / $units}] [expr {[$core dy] / $units}] [um2 $total]]
puts [format "datapath_fill: datapath from x = %.3f to %.3f um (%.3f um wide)" \
    [expr {$west / $units}] [expr {$east / $units}] [expr {($east - $west) / $units}]]
puts [format "%-22s %10s %10s %7s" part area_um2 cells_um2 fill_pct]
puts [format "%-22s %10.1f %10.1f %7.1f" bands [um2 $band_area] [um2 [dict get $cell_area bands]] \
    [expr {$band_area > 0 ? 100 * [dict get $cell_area bands] / $band_area : 0}]]
foreach {name x0 y0 x1 y1} $parts {
    set area [expr {double(max(0, $x1 - $x0)) * max(0, $y1 - $y0)}]
    set label $name
    if {$name eq "datapath"} {
        set area [expr {$area - $band_area}]
        set label datapath_outside_bands
    }
    set fill [expr {$area > 0 ? 100 * [dict get $cell_area $name] / $area : 0}]
    if {$name eq "datapath"} {
        set datapath_fill $fill
    }
    puts [format "%-22s %10.1f %10.1f %7.1f" $label [um2 $area] [um2 [dict get $cell_area $name]] $fill]
}
set elsewhere [expr {$total - [tcl::mathop::+ {*}[dict values $cell_area]]}]
puts [format "%-22s %10s %10.1f" elsewhere - [um2 $elsewhere]]

if {[info exists ::env(DATAPATH_FILL_MAX)]} {
    set limit [expr {100.0 * $::env(DATAPATH_FILL_MAX)}]
    if {$datapath_fill > $limit} {
        puts [format "datapath_fill: FAIL datapath rows outside the bands %.1f%% full, over %.0f%%" $datapath_fill $limit]
        exit 1
    }
    puts [format "datapath_fill: ok datapath rows outside the bands %.1f%% full, at most %.0f%%" $datapath_fill $limit]
}
