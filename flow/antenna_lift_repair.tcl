# Nets over the antenna ratio on the lowest routing layer lose their runs
# there, in a session of its own. A diode helps a gate only where it joins
# the piece of metal at the gate. On the top the router joined each
# round's diode to two such nets above met1, so that their met1 pieces
# stayed over the ratio through every antenna round of trials t7, t13 and
# t14, while the diodes piled up (ten on net3731) and, as capacitance, put
# 24 pins over the slew limit. Each such net gets guides that keep the
# layer only in the gcells of its pins and at the ends of each run, with
# the runs on the two layers above; its wires are removed, and the session
# that follows routes it on those guides. The database is written only
# where such nets remain.
set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/route.tcl
source flow/guide_lift.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# nets with a gate over the ratio on the layer, from a check_antennas
# report
proc antenna_nets_on_layer {report layer} {
  set file [open $report]
  set nets {}
  set net ""
  set current ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
      set current ""
    } elseif {[regexp {^\s+Layer: (\S+)} $line -> name]} {
      set current $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $current eq ""} {
        close $file
        error "antenna_lift: a violation outside a net and layer in $report: $line"
      }
      if {$current eq $layer && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  close $file
  return $nets
}

set report $build/reports/[file tail [file rootname $::env(OUTPUT)]]_check.rpt
set antennas [check_antennas -report_file $report]
set layer [lindex [split $signal_layers -] 0]
set names [antenna_nets_on_layer $report $layer]
puts "antenna_lift: $antennas nets over the antenna ratio, [llength $names] of them on $layer"
set nets 0
set runs 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "antenna_lift: no net $name"
  }
  set lifted [lift_net_guides $net $layer]
  if {$lifted} {
    incr nets
    incr runs $lifted
  }
}
puts "antenna_lift: $runs runs of $nets nets lifted off $layer"
if {!$nets} {
  exit 0
}
set file [open [file rootname $::env(OUTPUT)].changed w]
puts $file 0
close $file
write_db $::env(OUTPUT)
