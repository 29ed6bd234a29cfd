# Detailed route of an ECO round, from the database that flow/eco.tcl
# repaired, in a session of its own. The nets of ACCESS_PINS, pins that an
# earlier route found without an access point, lose their wires first.
set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/route.tcl
source flow/summary.tcl
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)_$corner.spef
}

set access_pins [split [string trim $::env(ACCESS_PINS)] " "]
if {[llength $access_pins]} {
  global_route -start_incremental
  set nets {}
  foreach pin $access_pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend nets [$net getName]
    }
  }
  global_route -end_incremental
  puts "eco_route: nets routed anew for pins without access point: $nets"
}

set drc_report $build/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}
global_connect

set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
write_summary eco changed_cells $::env(CHANGED_CELLS) router_violations [detailed_route_num_drvs] \
  antenna_nets $antennas clock_latency [latency_spread]
write_db $::env(OUTPUT)
