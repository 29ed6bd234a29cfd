set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/route.tcl
source flow/summary.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/tap_guides.tcl
hold_tap_nets

# a full route of the netlist as it stands, which must end without overflow
proc route_in_full {report} {
  file delete $report
  if {[catch {global_route -congestion_iterations $::congestion_iterations \
      -congestion_report_file $report -verbose} message]} {
    write_db $::build/10_global_route_overflow.odb
    error "global_route: $message, see $report"
  }
}

set congestion_report $build/reports/global_route_congestion.rpt
route_in_full $congestion_report

# Antennas first, repaired to 30% below the limit, so that timing repair
# sees the diodes. A level may leave them to the detailed route instead.
if {$antenna_iterations > 0} {
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
}
estimate_parasitics -global_routing
write_summary global_route_first wire_length [grt_length]

# repair with route parasitics, then route the moved nets again
global_route -start_incremental
# a level may bound the wire behind one driver (route_max_wire_length, um)
set route_design_args {}
if {[info exists route_max_wire_length]} {
  lappend route_design_args -max_wire_length $route_max_wire_length
}
# Slew repair also covers the nets that functional mode holds
# constant, since shift mode times them; the constants return for
# timing repair.
set test_ports [get_ports -quiet {test_mode scan_en}]
foreach port $test_ports {
  unset_case_analysis $port
}
repair_design -slew_margin 20 -cap_margin 20 {*}$route_design_args
foreach port $test_ports {
  set_case_analysis 0 $port
}
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_hold_buffer_percent
detailed_placement
if {![info exists reroute_after_repair] || !$reroute_after_repair} {
  global_route -end_incremental -congestion_report_file $congestion_report
} else {
  # The incremental route can end congested without a report, so the
  # repaired netlist is routed once more in full.
  global_route -end_incremental -allow_congestion
  route_in_full $build/reports/global_route_repair_congestion.rpt
}
# A level may place diodes in the rows' gaps beside the gates that the
# route's wires put over the antenna ratio (flow/free_diodes.tcl), so that
# the detailed route draws them from the start; no placed cell moves, and
# only the diodes' nets are routed again.
if {[info exists antenna_diodes_at_global_route] && $antenna_diodes_at_global_route} {
  source flow/free_diodes.tcl
  set report $build/reports/global_route_antenna_diodes.rpt
  if {[check_antennas -report_file $report]} {
    global_route -start_incremental
    place_free_diodes $report $diode_cell $antenna_free_diode_reach
    global_connect
    global_route -end_incremental -congestion_report_file $build/reports/global_route_diode_congestion.rpt
  }
}
check_placement -verbose -report_file $build/reports/global_route_placement.rpt
set antennas [check_antennas -report_file $build/reports/global_route_antennas.rpt]


# supplies of the cells added above
global_connect

estimate_parasitics -global_routing
tee -file $build/reports/global_route_wire.rpt -quiet {report_wire_length -summary -global_route}
tee -file $build/reports/global_route_setup.rpt -quiet {
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3
}
tee -file $build/reports/global_route_hold.rpt -quiet {
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3
}
# the route's length before the tap nets' own guides are read, since the
# router's length query can crash on the routes read back from guides
set wire_length [grt_length]
release_tap_nets $build/global_route_guides.txt
write_summary global_route overflow 0 antenna_nets $antennas wire_length $wire_length \
  clock_latency [latency_spread]

write_db $::env(OUTPUT)
