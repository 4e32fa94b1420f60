name,figure,value
dru,bench_core_cycles_per_line,3.89
dru,bench_hit_first_read_edges,9
dru,bench_miss_first_read_edges,9
dru,bench_raw_cycles_per_line,3.07
dru,cell_area_um2,10928.1
dru,core_area_um2,35799.4
dru,die_area_um2,37466.4
dru,excepted_endpoints,8832
dru,exceptions,16
dru,hold_slack_ns,0.001248
dru,max_delays_ns,10.833
dru,period_ns,0.833
dru,power_mw,89.4616
dru,setup_slack_ns,0.000237
dru,synth_cells,57755
dru,timed_endpoints,63145
dru,wire_length_um,670261
