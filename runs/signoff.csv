name,figure,value
dmp_lane,bench_cycles,20766
dmp_lane,cell_area_um2,1637.58
dmp_lane,core_area_um2,2989.34
dmp_lane,die_area_um2,3466.5
dmp_lane,excepted_endpoints,199
dmp_lane,exceptions,9
dmp_lane,hold_slack_ns,0.003704
dmp_lane,max_delays_ns,0.8
dmp_lane,period_ns,0.8
dmp_lane,power_mw,14.6656
dmp_lane,setup_slack_ns,0.013598
dmp_lane,synth_cells,9093
dmp_lane,timed_endpoints,10094
dmp_lane,wire_length_um,57048.3
