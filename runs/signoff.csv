name,figure,value
pim_canceller,bench_branch_msps,66.42
pim_canceller,cell_area_um2,8123.76
pim_canceller,core_area_um2,31694.9
pim_canceller,die_area_um2,33273.5
pim_canceller,excepted_endpoints,8618
pim_canceller,exceptions,14
pim_canceller,hold_slack_ns,0.009677
pim_canceller,max_delays_ns,0.941
pim_canceller,period_ns,0.941
pim_canceller,power_mw,44.442
pim_canceller,setup_slack_ns,0.019183
pim_canceller,synth_cells,46596
pim_canceller,timed_endpoints,36112
pim_canceller,wire_length_um,443110
