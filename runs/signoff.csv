name,figure,value
dru,bench_core_cycles_per_line,3.31
dru,bench_hit_first_read_edges,9
dru,bench_miss_first_read_edges,9
dru,bench_raw_cycles_per_line,3.08
dru,cell_area_um2,12634.8
dru,core_area_um2,40030.5
dru,die_area_um2,41793.4
dru,excepted_endpoints,27635
dru,exceptions,16
dru,hold_slack_ns,0.007657
dru,max_delays_ns,11
dru,period_ns,1
dru,power_mw,117.619
dru,setup_slack_ns,0.048116
dru,synth_cells,68565
dru,timed_endpoints,72884
dru,wire_length_um,646682
