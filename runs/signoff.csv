name,figure,value
pim_canceller,bench_branch_msps,66.42
pim_canceller,cell_area_um2,7936.51
pim_canceller,core_area_um2,31694.9
pim_canceller,die_area_um2,33273.5
pim_canceller,excepted_endpoints,8894
pim_canceller,exceptions,14
pim_canceller,hold_slack_ns,0.008333
pim_canceller,logic_power_mw,18.4851
pim_canceller,max_delays_ns,0.941
pim_canceller,period_ns,0.941
pim_canceller,power_mw,29.5828
pim_canceller,setup_slack_ns,0.025355
pim_canceller,synth_cells,45667
pim_canceller,timed_endpoints,36184
pim_canceller,wire_length_um,454450
pim_canceller_compact,bench_branch_msps,66.42
pim_canceller_compact,cell_area_um2,7894.52
pim_canceller_compact,core_area_um2,22915.2
pim_canceller_compact,die_area_um2,24260.5
pim_canceller_compact,excepted_endpoints,8894
pim_canceller_compact,exceptions,14
pim_canceller_compact,hold_slack_ns,0.007368
pim_canceller_compact,logic_power_mw,18.2095
pim_canceller_compact,max_delays_ns,0.941
pim_canceller_compact,period_ns,0.941
pim_canceller_compact,power_mw,29.3024
pim_canceller_compact,setup_slack_ns,0.02257
pim_canceller_compact,synth_cells,45667
pim_canceller_compact,timed_endpoints,36184
pim_canceller_compact,wire_length_um,406876
pim_canceller_fast,bench_branch_msps,75.03
pim_canceller_fast,cell_area_um2,7998.22
pim_canceller_fast,core_area_um2,31694.9
pim_canceller_fast,die_area_um2,33273.5
pim_canceller_fast,excepted_endpoints,8894
pim_canceller_fast,exceptions,14
pim_canceller_fast,hold_slack_ns,0.007871
pim_canceller_fast,logic_power_mw,20.8441
pim_canceller_fast,max_delays_ns,0.833
pim_canceller_fast,period_ns,0.833
pim_canceller_fast,power_mw,32.005
pim_canceller_fast,setup_slack_ns,0.018166
pim_canceller_fast,synth_cells,45503
pim_canceller_fast,timed_endpoints,36184
pim_canceller_fast,wire_length_um,457091
pim_canceller_compact_eco,bench_branch_msps,66.42
pim_canceller_compact_eco,cell_area_um2,8007.19
pim_canceller_compact_eco,core_area_um2,22915.2
pim_canceller_compact_eco,die_area_um2,24260.5
pim_canceller_compact_eco,excepted_endpoints,9086
pim_canceller_compact_eco,exceptions,14
pim_canceller_compact_eco,hold_slack_ns,0.00903
pim_canceller_compact_eco,logic_power_mw,18.4753
pim_canceller_compact_eco,max_delays_ns,0.941
pim_canceller_compact_eco,period_ns,0.941
pim_canceller_compact_eco,power_mw,29.5681
pim_canceller_compact_eco,setup_slack_ns,0.022538
pim_canceller_compact_eco,synth_cells,46309
pim_canceller_compact_eco,timed_endpoints,36680
pim_canceller_compact_eco,wire_length_um,419998
pim_canceller_fast_eco,bench_branch_msps,75.03
pim_canceller_fast_eco,cell_area_um2,8097.91
pim_canceller_fast_eco,core_area_um2,31694.9
pim_canceller_fast_eco,die_area_um2,33273.5
pim_canceller_fast_eco,excepted_endpoints,9086
pim_canceller_fast_eco,exceptions,14
pim_canceller_fast_eco,hold_slack_ns,0.008188
pim_canceller_fast_eco,logic_power_mw,21.0983
pim_canceller_fast_eco,max_delays_ns,0.833
pim_canceller_fast_eco,period_ns,0.833
pim_canceller_fast_eco,power_mw,32.259
pim_canceller_fast_eco,setup_slack_ns,0.017325
pim_canceller_fast_eco,synth_cells,46279
pim_canceller_fast_eco,timed_endpoints,36680
pim_canceller_fast_eco,wire_length_um,463674
pim_canceller_eco,bench_branch_msps,66.42
pim_canceller_eco,cell_area_um2,8040.74
pim_canceller_eco,core_area_um2,31694.9
pim_canceller_eco,die_area_um2,33273.5
pim_canceller_eco,excepted_endpoints,9086
pim_canceller_eco,exceptions,14
pim_canceller_eco,hold_slack_ns,0.008233
pim_canceller_eco,logic_power_mw,18.7149
pim_canceller_eco,max_delays_ns,0.941
pim_canceller_eco,period_ns,0.941
pim_canceller_eco,power_mw,29.8125
pim_canceller_eco,setup_slack_ns,0.025505
pim_canceller_eco,synth_cells,46309
pim_canceller_eco,timed_endpoints,36680
pim_canceller_eco,wire_length_um,461005
