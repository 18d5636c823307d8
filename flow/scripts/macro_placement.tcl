set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macro origins go on multiples of 2.16 um in y, where the rows (0.27 um) and the M4 tracks of the
# SRAM pins (0.048 um) meet, and on the site grid (0.054 um) in x.
set row_step 2.16
set site_step 0.054

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc lock_macro {name} {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# alignment buffer: west edge, one at each corner, pins facing east
lassign [macro_size fakeram_256x128] alignment_width alignment_height
lassign [macros_of fakeram_256x128] lower upper
set upper_y [expr {$core_bottom + floor(($core_top - $core_bottom - $alignment_height) / $row_step) * $row_step}]
place_macro -macro_name $lower -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name $upper -location [list $core_left $upper_y] -orientation MY
lock_macro $lower
lock_macro $upper

# pilot buffer: east edge, side by side, pins facing west
# The channel between the two is the flow setting PILOT_CHANNEL.
lassign [macro_size fakeram7_2048x39] pilot_width pilot_height
lassign [macros_of fakeram7_2048x39] inner outer
if {![info exists ::env(PILOT_CHANNEL)]} {
    error "macro placement: PILOT_CHANNEL is not set"
}
set channel $::env(PILOT_CHANNEL)
set outer_x [expr {$core_left + floor(($core_right - $core_left - $pilot_width) / $site_step) * $site_step}]
set inner_x [expr {$core_left + floor(($outer_x - $channel - $pilot_width - $core_left) / $site_step) * $site_step}]
place_macro -macro_name $inner -location [list $inner_x $core_bottom] -orientation R0
place_macro -macro_name $outer -location [list $outer_x $core_bottom] -orientation R0
lock_macro $inner
lock_macro $outer

foreach name [concat [macros_of fakeram_256x128] [macros_of fakeram7_2048x39]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
