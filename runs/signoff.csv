name,figure,value
dru,bench_core_cycles_per_line,3.89
dru,bench_hit_first_read_edges,9
dru,bench_miss_first_read_edges,9
dru,bench_raw_cycles_per_line,3.07
dru,cell_area_um2,10933.7
dru,core_area_um2,36230.5
dru,die_area_um2,37908.7
dru,excepted_endpoints,8835
dru,exceptions,16
dru,hold_slack_ns,0.006223
dru,max_delays_ns,10.87
dru,period_ns,0.87
dru,power_mw,86.9153
dru,setup_slack_ns,0.00067
dru,synth_cells,57711
dru,timed_endpoints,63145
dru,wire_length_um,678251
