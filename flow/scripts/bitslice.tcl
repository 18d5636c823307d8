namespace eval bitslice {
    variable check_only [expr {[info exists ::bitslice::check_only] && $::bitslice::check_only}]
}

# instance name without escapes
proc bitslice::plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# taps per term
# The tap history holds TAPS + 1 ages of each term, so the oldest age gives TAPS.
proc bitslice::taps {block} {
    set oldest -1
    foreach inst [$block getInsts] {
        if {[regexp {^u_tap_history\.branch\[0\]\.age\[(\d+)\]\.x3_i\[} [plain_name $inst] -> age]} {
            set oldest [expr {max($oldest, $age)}]
        }
    }
    if {$oldest < 1} {
        error "bitslice: no tap history registers found"
    }
    return $oldest
}

# slice and column of a register
# Returns {bit column} for a tap-history, coefficient or accumulator flop, and nothing for any other
# instance. PIM term j (third order ages first, then fifth order) is consumed by MAC column j/4, and
# the DMRS taps by the last column. The extra oldest age of each history sits with the age before it.
proc bitslice::classify {name taps} {
    if {![regexp {^(.*)\[(\d+)\][^\[\]]*$} $name -> word bit]} {
        return {}
    }
    set last [expr {($taps + 1) / 2}]
    if {[regexp {^u_tap_history\.branch\[\d+\]\.age\[(\d+)\]\.x([35])_[iq]$} $word -> age order]} {
        set term [expr {min($age, $taps - 1) + ($order == 5 ? $taps : 0)}]
        return [list $bit [expr {$term / 4}]]
    }
    if {[regexp {^u_tap_history\.ref_age\[\d+\]\.ref_[iq]$} $word]} {
        return [list $bit $last]
    }
    if {[regexp {^u_coefficient_bank\.branch\[\d+\]\.column\[(\d+)\]\.slot\[\d+\]\.word\.coef_[iq]$} $word -> column]} {
        return [list $bit $column]
    }
    if {[regexp {^column\[(\d+)\]\.u_mac_column\.acc_[iq]$} $word -> column]} {
        return [list $bit $column]
    }
    return {}
}

# slice registers by slice and column
proc bitslice::members {block} {
    set taps [taps $block]
    set members {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set place [classify [plain_name $inst] $taps]
        if {[llength $place]} {
            dict lappend members $place $inst
        }
    }
    if {![dict size $members]} {
        error "bitslice: no slice registers found"
    }
    return $members
}

proc bitslice::region_name {bit column} {
    return "slice_${bit}_column_$column"
}

# regions
# The bands run between the alignment SRAMs (west) and the pilot SRAMs (east) and are spread over the
# core's height. Each column takes a width in proportion to its registers over all bands, so that the
# columns line up from band to band, and a sparse slice keeps to the middle of each column.
proc bitslice::place {} {
    set block [ord::get_db_block]
    set members [members $block]

    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]

    # datapath between the SRAMs, clear of the rows that their halos cut
    set west [$core xMin]
    set east [$core xMax]
    set middle [expr {($west + $east) / 2}]
    set row_halo 0
    if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
        set row_halo [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? $row_halo : max($row_halo, [$halo xMin], [$halo xMax])}]
        if {([$box xMin] + [$box xMax]) / 2 < $middle} {
            set west [expr {max($west, [$box xMax] + $margin)}]
        } else {
            set east [expr {min($east, [$box xMin] - $margin)}]
        }
    }
    set west [expr {[$core xMin] + int(ceil(double($west - [$core xMin]) / $site_width)) * $site_width}]
    set east [expr {[$core xMin] + ($east - [$core xMin]) / $site_width * $site_width}]

    # register area by slice and column
    set slices 0
    set columns 0
    set total 0
    dict for {place insts} $members {
        lassign $place bit column
        set slices [expr {max($slices, $bit + 1)}]
        set columns [expr {max($columns, $column + 1)}]
        set area 0
        foreach inst $insts {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        dict set area_of $bit $column $area
        dict incr per_slice $bit [llength $insts]
        dict incr per_column $column [llength $insts]
        incr total [llength $insts]
    }

    # column edges, west to east, on the site grid
    set column_edges [list $west]
    set count 0
    for {set column 0} {$column < $columns} {incr column} {
        if {[dict exists $per_column $column]} {
            incr count [dict get $per_column $column]
        }
        set edge [expr {$west + double($east - $west) * $count / $total}]
        lappend column_edges [expr {[$core xMin] + round(($edge - [$core xMin]) / $site_width) * $site_width}]
    }

    # band heights
    # The placer keeps every region to its own group, so a band is only as tall as its fullest column
    # needs at the density SLICE_BAND_FILL. The rows between the bands, divided in proportion to each
    # slice's registers, take the multipliers, adders and clock buffers.
    if {![info exists ::env(SLICE_BAND_FILL)]} {
        error "bitslice: SLICE_BAND_FILL is not set"
    }
    set fill $::env(SLICE_BAND_FILL)
    set band_rows {}
    for {set bit 0} {$bit < $slices} {incr bit} {
        set needed 1
        if {[dict exists $area_of $bit]} {
            dict for {column area} [dict get $area_of $bit] {
                set width [expr {[lindex $column_edges $column+1] - [lindex $column_edges $column]}]
                set needed [expr {max($needed, int(ceil($area / ($width * $fill * $row_height))))}]
            }
        }
        lappend band_rows $needed
    }
    set spare [expr {$rows - [tcl::mathop::+ {*}$band_rows]}]
    if {$spare < 0} {
        error "bitslice: the bands need [expr {$rows - $spare}] rows, and the core has $rows"
    }

    # band places, bit 0 at the south, each in the middle of its share
    set band_bottom {}
    set used 0
    set count 0
    for {set bit 0} {$bit < $slices} {incr bit} {
        set start [expr {$used + round(double($spare) * $count / $total)}]
        if {[dict exists $per_slice $bit]} {
            incr count [dict get $per_slice $bit]
        }
        incr used [lindex $band_rows $bit]
        set end [expr {$used + round(double($spare) * $count / $total)}]
        lappend band_bottom [expr {$start + ($end - $start - [lindex $band_rows $bit]) / 2}]
    }

    set placed 0
    dict for {place insts} $members {
        lassign $place bit column
        set name [region_name $bit $column]
        set y0 [expr {[$core yMin] + [lindex $band_bottom $bit] * $row_height}]
        set y1 [expr {$y0 + [lindex $band_rows $bit] * $row_height}]
        set left [lindex $column_edges $column]
        set right [lindex $column_edges $column+1]
        set sites [expr {int(ceil([dict get $area_of $bit $column] / (($y1 - $y0) * $fill * $site_width)))}]
        set sites [expr {min($sites, ($right - $left) / $site_width)}]
        set x0 [expr {$left + (($right - $left) / $site_width - $sites) / 2 * $site_width}]
        set x1 [expr {$x0 + $sites * $site_width}]
        set old_group [$block findGroup $name]
        if {$old_group ne "NULL"} {
            odb::dbGroup_destroy $old_group
        }
        set old_region [$block findRegion $name]
        if {$old_region ne "NULL"} {
            odb::dbRegion_destroy $old_region
        }
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        foreach inst $insts {
            $group addInst $inst
        }
        incr placed [llength $insts]
    }
    puts [format "bitslice: %d registers in %d slices of %d columns, between x = %.2f and %.2f um" \
        $placed $slices $columns [expr {double($west) / [$block getDbUnitsPerMicron]}] \
        [expr {double($east) / [$block getDbUnitsPerMicron]}]]
}

# check
# Every slice register must belong to the group of its slice and column and lie wholly inside that
# region. Rebuilt registers that lost their group count as misplaced.
proc bitslice::check {} {
    set block [ord::get_db_block]
    set members [members $block]
    set units [$block getDbUnitsPerMicron]
    set checked 0
    set misplaced 0
    dict for {place insts} $members {
        set name [region_name {*}$place]
        set region [$block findRegion $name]
        set boxes [expr {$region eq "NULL" ? {} : [$region getBoundaries]}]
        foreach inst $insts {
            incr checked
            set box [$inst getBBox]
            set group [$inst getGroup]
            set inside 0
            foreach bound $boxes {
                if {[$box xMin] >= [$bound xMin] && [$box xMax] <= [$bound xMax] &&
                    [$box yMin] >= [$bound yMin] && [$box yMax] <= [$bound yMax]} {
                    set inside 1
                }
            }
            if {$inside && $group ne "NULL" && [$group getName] eq $name} continue
            incr misplaced
            set reason [expr {$region eq "NULL" ? "region missing" :
                $group eq "NULL" || [$group getName] ne $name ? "not in group" : "outside region"}]
            puts [format "bitslice: %s at (%.3f %.3f) %s %s" [$inst getName] \
                [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] $reason $name]
        }
    }
    puts "bitslice: $checked slice registers checked, $misplaced misplaced"
    if {$misplaced} {
        error "bitslice: $misplaced slice registers lie outside their slice"
    }
}

if {$::bitslice::check_only} {
    bitslice::check
} else {
    bitslice::place
}
