set script_dir [file dirname [file normalize [info script]]]

# design from a DEF unless one is loaded
if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
    set project [file dirname [file dirname $script_dir]]
    set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
    set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$project/build/pim_canceller/layout/place.def"}]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_2048x39} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $def_file
}

namespace eval bitslice {
    variable check_only 1
}
if {[catch {source $script_dir/bitslice.tcl} message]} {
    puts stderr $message
    exit 1
}
