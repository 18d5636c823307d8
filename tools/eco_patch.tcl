set out_dir $::env(PATCH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count 1

# the cells and Vt mix of the frozen synthesis script
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R SL} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* *_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
link_design $::env(PATCH_TOP)

synthesize
write_netlist -flat $out_dir/$::env(PATCH_TOP).v
report_cell_usage -flat > $out_dir/cells.rpt
