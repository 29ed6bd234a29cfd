# Antenna repair of a routed database, in a session of its own. It writes
# the repaired database, with the nets to route again stripped of their
# wires, only where antennas remain.
set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/route.tcl
# the level's antenna repair settings, where it has them
if {[file exists flow/settings/$level/antennas.tcl]} {
  source flow/settings/$level/antennas.tcl
}
source flow/reroute.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set report $build/reports/[file tail [file rootname $::env(OUTPUT)]]_check.rpt
set antennas [check_antennas -report_file $report]
puts "antenna_repair: $antennas nets over the antenna ratio"
if {!$antennas} {
  exit 0
}

set before [cell_states $block]
global_route -start_incremental
# A level may first give a buffer beside its pin to each net that more
# diodes than it allows would be needed for (flow/antenna_buffers.tcl).
if {[info exists antenna_buffer_diodes_max]} {
  source flow/antenna_buffers.tcl
  set report [antenna_buffers $report]
}
if {[info exists antenna_free_diode_reach]} {
  # a diode in a gap beside each gate over the ratio (flow/free_diodes.tcl)
  source flow/free_diodes.tcl
  place_free_diodes $report $diode_cell $antenna_free_diode_reach
  global_connect
  set changed [release_changed_nets $block $before 0]
} else {
  repair_antennas $diode_cell -ratio_margin $antenna_round_margin
  global_connect
  set changed [release_changed_nets $block $before]
}
global_route -end_incremental

set file [open [file rootname $::env(OUTPUT)].changed w]
puts $file [llength $changed]
close $file
write_db $::env(OUTPUT)
