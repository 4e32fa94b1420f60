name,figure,value
dru,bench_core_cycles_per_line,3.89
dru,bench_hit_first_read_edges,9
dru,bench_miss_first_read_edges,9
dru,bench_raw_cycles_per_line,3.07
dru,cell_area_um2,11645.3
dru,core_area_um2,37337.9
dru,die_area_um2,39041.7
dru,excepted_endpoints,17600
dru,exceptions,16
dru,hold_slack_ns,0.006907
dru,max_delays_ns,11
dru,period_ns,1
dru,power_mw,95.8385
dru,setup_slack_ns,0.030037
dru,synth_cells,67356
dru,timed_endpoints,62417
dru,wire_length_um,643146
