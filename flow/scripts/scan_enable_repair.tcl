# scan_en is held low by case analysis, and the estimates give its nets no wire at all, so repairs
# leave its inverter tree alone while sign-off checks its slew. The tree is estimated and repaired
# with the case analysis lifted, with a margin for the wires still to come.
if {[grt::have_routes]} {
    set scan_enable_estimate -global_routing
} else {
    set scan_enable_estimate -placement
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics $scan_enable_estimate
repair_design -slew_margin 20 -case_ports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics $scan_enable_estimate
