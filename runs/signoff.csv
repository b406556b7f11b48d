name,figure,value
ernak_mgs,bench_restore_cycles,134
ernak_mgs,bench_window_cycles,23624
ernak_mgs,cell_area_um2,12312.4
ernak_mgs,core_area_um2,37119.6
ernak_mgs,die_area_um2,38824
ernak_mgs,excepted_endpoints,814
ernak_mgs,exceptions,13
ernak_mgs,hold_slack_ns,0.006955
ernak_mgs,max_delays_ns,16.9042
ernak_mgs,period_ns,0.9042
ernak_mgs,power_mw,66.5692
ernak_mgs,setup_slack_ns,0.021066
ernak_mgs,synth_cells,89572
ernak_mgs,timed_endpoints,61283
ernak_mgs,wire_length_um,360408
