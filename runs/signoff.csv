name,figure,value
dmp_lane,bench_cycles,20766
dmp_lane,cell_area_um2,1631.31
dmp_lane,core_area_um2,3010.06
dmp_lane,die_area_um2,3480.41
dmp_lane,excepted_endpoints,199
dmp_lane,exceptions,9
dmp_lane,hold_slack_ns,0.0046
dmp_lane,max_delays_ns,0.8
dmp_lane,period_ns,0.8
dmp_lane,power_mw,14.6418
dmp_lane,setup_slack_ns,0.002709
dmp_lane,synth_cells,9149
dmp_lane,timed_endpoints,10094
dmp_lane,wire_length_um,55575.8
