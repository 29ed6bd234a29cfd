set lane_view 1
source flow/load.tcl
estimate_parasitics -placement

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
set corner $::env(VIEW_CORNER)
write_timing_model -library_name hsr_lane_$corner -cell_name hsr_lane $::env(OUTPUT)

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/hsr_lane.lef
}
