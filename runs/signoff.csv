name,figure,value
hsr_lane,bench_cycles,16914
hsr_lane,bench_five_lines_steps_per_cycle,1
hsr_lane,bench_walk_steps_per_cycle,1
hsr_lane,bench_workload_end_ns,223526
hsr_lane,bench_workload_start_ns,680.4
hsr_lane,bench_write_heavy_predicted_steps_per_cycle,0.299
hsr_lane,bench_write_heavy_steps_per_cycle,0.406
hsr_lane,cell_area_um2,215599
hsr_lane,core_area_um2,333380
hsr_lane,die_area_um2,360000
hsr_lane,excepted_endpoints,0
hsr_lane,exceptions,4
hsr_lane,hold_slack_ns,0.02538
hsr_lane,period_ns,13.333
hsr_lane,power_mw,11.3251
hsr_lane,setup_slack_ns,0.236881
hsr_lane,synth_cells,24767
hsr_lane,timed_endpoints,17792
hsr_lane,wire_length_um,934379
manatee_hsr,bench_apb_reset_first_read_ns,274
manatee_hsr,bench_core_reset_first_read_margin_ns,46.7
manatee_hsr,bench_core_reset_first_read_ns,414.2
manatee_hsr,bench_cycles,16914
manatee_hsr,bench_five_lines_steps_per_cycle,1
manatee_hsr,bench_walk_steps_per_cycle,1
manatee_hsr,bench_workload_end_ns,223526
manatee_hsr,bench_workload_start_ns,680.4
manatee_hsr,bench_write_heavy_predicted_steps_per_cycle,0.299
manatee_hsr,bench_write_heavy_steps_per_cycle,0.406
manatee_hsr,cell_area_um2,313781
manatee_hsr,core_area_um2,6.26821e+06
manatee_hsr,die_area_um2,6.38e+06
manatee_hsr,excepted_endpoints,3036
manatee_hsr,exceptions,13
manatee_hsr,hold_slack_ns,0.078777
manatee_hsr,max_delays_ns,78.333
manatee_hsr,period_ns,13.333
manatee_hsr,power_mw,172.006
manatee_hsr,setup_slack_ns,0.28937
manatee_hsr,synth_cells,14582
manatee_hsr,timed_endpoints,31338
manatee_hsr,wire_length_um,2.19719e+06
