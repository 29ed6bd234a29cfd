# One round of the clock split on a routed level, in a session of its own
# (flow/clock_split.tcl), with the slow corner alone and its parasitics in
# SPLIT_SPEF. It writes the edited database, with the nets to route again
# stripped of their wires, and the count of changed cells beside it, only
# where it changes something.
set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/route.tcl
source flow/settings/$level/clock_split.tcl
source flow/reroute.tcl
source flow/split_sinks.tcl
source flow/guide_lift.tcl
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(SPLIT_ROUND)
set stem [file rootname $::env(OUTPUT)]
read_spef $::env(SPLIT_SPEF)

set before [cell_states $block]
global_route -start_incremental

# Repair of the tree itself leaves clock nets alone, so a tree buffer
# whose loads see too much slew shares them with a copy of itself. The
# copy stands beside it and takes the farther group of loads over the
# same wires, so that the net above gains no wire.
set splits {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__clkbuf_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  set sinks {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [[[$iterm getInst] getBBox] xMin]
      set y [[[$iterm getInst] getBBox] yMin]
    }
    lappend sinks [list $iterm $x $y]
  }
  if {$worst > $clock_split_slew_limit && [llength $sinks] >= 2} {
    lappend splits [list $inst $net $worst $sinks]
  }
}

foreach split $splits {
  lassign $split inst net worst sinks
  lassign [split_by_location $sinks] groups centres
  set box [$inst getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set by [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances {}
  foreach centre $centres {
    lappend distances [expr {hypot([lindex $centre 0] - $bx, [lindex $centre 1] - $by)}]
  }
  set far [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]
  set name [$inst getName]_split_$round
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block [$net getName]_split_$round]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  foreach sink [lindex $groups $far] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts [format "clock_split: %s, %d loads up to %.3f ns at the slow corner: %d of them, %.0f um away, on %s" \
    [$inst getName] [llength $sinks] $worst [llength [lindex $groups $far]] \
    [expr {[lindex $distances $far] / double($dbu)}] $name]
}
puts "clock_split: [llength $splits] clock buffers over $clock_split_slew_limit ns at their loads split"
if {![llength $splits]} {
  global_route -end_incremental
  puts "clock_split: round $round changes nothing"
  exit 0
}

# only the copies move in legalization
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
set changed [release_changed_nets $block $before]
global_route -end_incremental

# The incremental route laid the copy's net mostly on met2 in a first
# trial, and its loads then saw 1.96 ns. The split nets and the net above
# them go up to the clock layers, as the clock lift does before the
# detailed route (flow/clock_lift.tcl).
set tech [[ord::get_db] getTech]
set clock_bottom [[$tech findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
set lower {}
for {set level_number [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]} \
    {$level_number < $clock_bottom} {incr level_number} {
  lappend lower [[$tech findRoutingLayer $level_number] getName]
}
foreach split $splits {
  lassign $split inst net
  foreach lift_net [list $net [$block findNet [$net getName]_split_$round] [[$inst findITerm A] getNet]] {
    set runs 0
    foreach layer $lower {
      incr runs [lift_net_guides $lift_net $layer]
    }
    puts "clock_split: [$lift_net getName], $runs runs lifted off [join $lower {, }]"
  }
}

set file [open $stem.changed w]
puts $file [llength $changed]
close $file
write_db $::env(OUTPUT)
