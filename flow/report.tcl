source flow/load.tcl
source flow/settings/$level/place.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
set reports $build/reports

# constraints as read
tee -file $reports/place_check_setup.rpt -quiet {check_setup -verbose}

# paths
tee -file $reports/place_setup.rpt -quiet {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3
}
tee -file $reports/place_hold.rpt -quiet {
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3
}
tee -file $reports/place_electrical.rpt -quiet {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# summary with placement parasitics
set summary [open $::env(OUTPUT) w]
puts $summary "level $level, placement parasitics"
puts $summary [format "setup wns %.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup tns %.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "hold wns %.3f ns" [sta::worst_slack -min]]
puts $summary [format "hold tns %.3f ns" [sta::total_negative_slack -min]]

# congestion and slack from a trial global route
tee -file $reports/place_congestion.rpt -quiet {
  global_route -allow_congestion -verbose
}
estimate_parasitics -global_routing
puts $summary "global route parasitics"
puts $summary [format "setup wns %.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup tns %.3f ns" [sta::total_negative_slack -max]]
close $summary
tee -file $::env(OUTPUT) -append -quiet {report_design_area}
tee -file $::env(OUTPUT) -append -quiet {report_cell_usage}
