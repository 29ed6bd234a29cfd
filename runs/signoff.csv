name,figure,value
hsr_lane,bench_cycles,15504
hsr_lane,bench_five_lines_steps_per_cycle,0.949
hsr_lane,bench_walk_steps_per_cycle,0.99
hsr_lane,bench_workload_end_ns,204711
hsr_lane,bench_workload_start_ns,680.4
hsr_lane,bench_write_heavy_predicted_steps_per_cycle,0.299
hsr_lane,bench_write_heavy_steps_per_cycle,0.424
hsr_lane,cell_area_um2,218414
hsr_lane,core_area_um2,333380
hsr_lane,die_area_um2,360000
hsr_lane,excepted_endpoints,0
hsr_lane,exceptions,3
hsr_lane,hold_slack_ns,0.082933
hsr_lane,period_ns,13.333
hsr_lane,power_mw,14.0341
hsr_lane,setup_slack_ns,0.097282
hsr_lane,synth_cells,24003
hsr_lane,timed_endpoints,17428
hsr_lane,wire_length_um,948617
