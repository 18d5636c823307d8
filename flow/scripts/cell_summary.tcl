proc cell_summary {} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set inst_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $inst_area}]
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set area [expr {$area + $inst_area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set lines {}
    lappend lines [format "cells %d" $cells]
    lappend lines [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
    lappend lines [format "cell_area_um2 %.1f" $area]
    lappend lines [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
    return [join $lines \n]
}
