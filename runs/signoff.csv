name,figure,value
dru,bench_core_cycles_per_line,3.89
dru,bench_hit_first_read_edges,9
dru,bench_miss_first_read_edges,9
dru,bench_raw_cycles_per_line,3.07
dru,cell_area_um2,10604.3
dru,core_area_um2,35299
dru,die_area_um2,36955.8
dru,excepted_endpoints,8443
dru,exceptions,16
dru,hold_slack_ns,0.009499
dru,max_delays_ns,11
dru,period_ns,1
dru,power_mw,78.5149
dru,setup_slack_ns,0.041822
dru,synth_cells,54488
dru,timed_endpoints,62633
dru,wire_length_um,620280
