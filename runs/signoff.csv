name,figure,value
ernak_mgs,bench_restore_cycles,134
ernak_mgs,bench_window_cycles,23624
ernak_mgs,cell_area_um2,12253.7
ernak_mgs,core_area_um2,37119.6
ernak_mgs,die_area_um2,38824
ernak_mgs,excepted_endpoints,814
ernak_mgs,exceptions,13
ernak_mgs,hold_slack_ns,0.002176
ernak_mgs,max_delays_ns,16.9042
ernak_mgs,period_ns,0.9042
ernak_mgs,power_mw,66.4137
ernak_mgs,setup_slack_ns,0.020149
ernak_mgs,synth_cells,87928
ernak_mgs,timed_endpoints,61038
ernak_mgs,wire_length_um,356565
ernak_mgs_eco1,bench_restore_cycles,134
ernak_mgs_eco1,bench_window_cycles,23624
ernak_mgs_eco1,cell_area_um2,12319.9
ernak_mgs_eco1,core_area_um2,37119.6
ernak_mgs_eco1,die_area_um2,38824
ernak_mgs_eco1,excepted_endpoints,814
ernak_mgs_eco1,exceptions,13
ernak_mgs_eco1,hold_slack_ns,0.001139
ernak_mgs_eco1,max_delays_ns,16.9042
ernak_mgs_eco1,period_ns,0.9042
ernak_mgs_eco1,power_mw,66.4877
ernak_mgs_eco1,setup_slack_ns,0.022743
ernak_mgs_eco1,synth_cells,91643
ernak_mgs_eco1,timed_endpoints,61278
ernak_mgs_eco1,wire_length_um,364936
