name,figure,value
dru,bench_core_cycles_per_line,3.89
dru,bench_hit_first_read_edges,9
dru,bench_miss_first_read_edges,9
dru,bench_raw_cycles_per_line,3.07
dru,cell_area_um2,11627.9
dru,core_area_um2,37046.7
dru,die_area_um2,38743.1
dru,excepted_endpoints,17600
dru,exceptions,16
dru,hold_slack_ns,0.009054
dru,max_delays_ns,11
dru,period_ns,1
dru,power_mw,95.7585
dru,setup_slack_ns,0.050406
dru,synth_cells,67356
dru,timed_endpoints,62417
dru,wire_length_um,662685
