# least periods of clk and hclk, timed as the timing model's session times them, on a given SPEF
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set library_corner [expr {[info exists ::env(LIBRARY_CORNER)] ? $::env(LIBRARY_CORNER) : "SS"}]

foreach name {ODB_FILE SDC_FILE SPEF_FILE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts stderr "least_period: $name is not set or does not exist"
        exit 1
    }
}

# libraries of one corner
foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_%s_nldm_211120.lib.gz INVBUF_${vt}_%s_nldm_220122.lib.gz OA_${vt}_%s_nldm_211120.lib.gz \
                       SEQ_${vt}_%s_nldm_220123.lib SIMPLE_${vt}_%s_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $library_corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib

read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# the model counts register paths of one clock only
puts "least_period: $library_corner $::env(SPEF_FILE)"
report_clock_min_period
report_checks -path_delay max -path_group clk -format end
report_checks -path_delay max -path_group clk -digits 2
