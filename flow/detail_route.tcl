set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/route.tcl
source flow/summary.tcl
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "detail_route: $::env(INPUT) holds no global route"
}

# routing on the global route's guides
set drc_report $build/reports/detail_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

set antennas [check_antennas -report_file $build/reports/detail_route_antennas.rpt]
set violations [detailed_route_num_drvs]
write_db $::env(OUTPUT)

# extraction drops the router's patches, so it follows the database
use_kit_cut_resistances
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
read_spef $spef
write_summary detail_route router_violations $violations antenna_nets $antennas \
  clock_latency [latency_spread]
tee -file $build/reports/detail_route_wire.rpt -quiet {report_wire_length -summary -detailed_route}

