name,figure,value
dru,bench_core_cycles_per_line,3.89
dru,bench_hit_first_read_edges,9
dru,bench_miss_first_read_edges,9
dru,bench_raw_cycles_per_line,3.07
dru,cell_area_um2,10862.7
dru,core_area_um2,35925.1
dru,die_area_um2,37595.4
dru,excepted_endpoints,8781
dru,exceptions,16
dru,hold_slack_ns,0.00062
dru,max_delays_ns,10.833
dru,period_ns,0.833
dru,power_mw,89.0274
dru,setup_slack_ns,0.001147
dru,synth_cells,58296
dru,timed_endpoints,63145
dru,wire_length_um,666098
