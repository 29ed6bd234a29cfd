# Detailed route of a repaired database, in a session of its own. The nets
# of ACCESS_PINS, pins that an earlier route found without an access point,
# lose their wires first.
set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/route.tcl
source flow/summary.tcl
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)_$corner.spef
  }
} else {
  estimate_parasitics -placement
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

set summary $::env(ROUTE_SUMMARY)
detailed_route -output_drc $build/reports/${summary}_drc.rpt -verbose 1
global_connect

set antennas [check_antennas -report_file $build/reports/${summary}_antennas.rpt]
write_summary $summary changed_cells $::env(CHANGED_CELLS) router_violations [detailed_route_num_drvs] \
  antenna_nets $antennas clock_latency [latency_spread]
write_db $::env(OUTPUT)
