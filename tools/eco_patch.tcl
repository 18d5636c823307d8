set out_dir $::env(PATCH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
file mkdir $out_dir

set_thread_count 1

# the libraries, cells and register handling of the frozen synthesis script
source [file join [file dirname [info script]] libraries.tcl]
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* BUF*_ASAP7_75t_L INV*_ASAP7_75t_L CKINV*_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
link_design $::env(PATCH_TOP)

# the grade's period where one is set, else 941 ps
set period [expr {[info exists ::env(PIM_CLK_PERIOD)] && $::env(PIM_CLK_PERIOD) ne "" ? $::env(PIM_CLK_PERIOD) : 941}]
foreach clock {clk_registers clk_output clk_shadow clk_beat} {
    create_clock -name $clock -period $period [get_ports $clock]
}

synthesize
write_netlist -flat $out_dir/$::env(PATCH_TOP).v
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
