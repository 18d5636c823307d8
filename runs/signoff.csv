name,figure,value
pim_canceller,bench_branch_msps,66.42
pim_canceller,cell_area_um2,7905.12
pim_canceller,core_area_um2,31694.9
pim_canceller,die_area_um2,33273.5
pim_canceller,excepted_endpoints,8626
pim_canceller,exceptions,14
pim_canceller,hold_slack_ns,0.008261
pim_canceller,logic_power_mw,18.4008
pim_canceller,max_delays_ns,0.941
pim_canceller,period_ns,0.941
pim_canceller,power_mw,29.4983
pim_canceller,setup_slack_ns,0.027864
pim_canceller,synth_cells,45178
pim_canceller,timed_endpoints,36176
pim_canceller,wire_length_um,466027
pim_canceller_compact,bench_branch_msps,66.42
pim_canceller_compact,cell_area_um2,7849.39
pim_canceller_compact,core_area_um2,22915.2
pim_canceller_compact,die_area_um2,24260.5
pim_canceller_compact,excepted_endpoints,8626
pim_canceller_compact,exceptions,14
pim_canceller_compact,hold_slack_ns,0.009498
pim_canceller_compact,logic_power_mw,18.0573
pim_canceller_compact,max_delays_ns,0.941
pim_canceller_compact,period_ns,0.941
pim_canceller_compact,power_mw,29.1501
pim_canceller_compact,setup_slack_ns,0.022609
pim_canceller_compact,synth_cells,45178
pim_canceller_compact,timed_endpoints,36176
pim_canceller_compact,wire_length_um,407698
