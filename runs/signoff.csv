name,figure,value
pim_canceller,bench_branch_msps,66.42
pim_canceller,cell_area_um2,8101.62
pim_canceller,core_area_um2,31694.9
pim_canceller,die_area_um2,33273.5
pim_canceller,excepted_endpoints,8610
pim_canceller,exceptions,14
pim_canceller,hold_slack_ns,0.008166
pim_canceller,max_delays_ns,0.941
pim_canceller,period_ns,0.941
pim_canceller,power_mw,44.2875
pim_canceller,setup_slack_ns,0.022888
pim_canceller,synth_cells,46631
pim_canceller,timed_endpoints,36085
pim_canceller,wire_length_um,448103
pim_canceller_eco,bench_branch_msps,66.42
pim_canceller_eco,cell_area_um2,8126.75
pim_canceller_eco,core_area_um2,31694.9
pim_canceller_eco,die_area_um2,33273.5
pim_canceller_eco,excepted_endpoints,8620
pim_canceller_eco,exceptions,14
pim_canceller_eco,hold_slack_ns,0.008373
pim_canceller_eco,max_delays_ns,0.941
pim_canceller_eco,period_ns,0.941
pim_canceller_eco,power_mw,44.371
pim_canceller_eco,setup_slack_ns,0.023146
pim_canceller_eco,synth_cells,46192
pim_canceller_eco,timed_endpoints,36113
pim_canceller_eco,wire_length_um,455824
