# kit views at one corner, then the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram7_2048x39}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz OA_${vt}_%s_nldm_211120.lib.gz \
                       SEQ_${vt}_%s_nldm_220123.lib SIMPLE_${vt}_%s_nldm_211120.lib.gz] {
        set library asap7sc7p5t_[format $group $library_corner]
        # SEQUENTIAL_DIR, where given, holds run-time copies of the flop libraries (see scripts/checks.mk)
        if {[string match *_SEQ_* $library] && [info exists ::env(SEQUENTIAL_DIR)] && $::env(SEQUENTIAL_DIR) ne ""} {
            read_liberty $::env(SEQUENTIAL_DIR)/$library
        } else {
            read_liberty $platform/lib/NLDM/$library
        }
    }
}
# the SRAM views are typical only, so every corner uses them
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

if {[catch {read_def $def_file} message]} {
    stop $message
}
set block [ord::get_db_block]
