# One round of the clock split on a routed level, in a session of its own
# (flow/clock_split.tcl), with the slow corner alone and its parasitics in
# SPLIT_SPEF. A round either splits the tree buffers that are over the
# limit, or, after a routed split, brings each split group back to its old
# clock arrival with delay cells ahead of its buffer. The arrivals before
# the split are kept in SPLIT_RECORD between rounds. It writes the edited
# database, with the nets to route again stripped of their wires, and the
# count of changed cells beside it, only where it changes something.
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
set record_file $::env(SPLIT_RECORD)
read_spef $::env(SPLIT_SPEF)

set before [cell_states $block]
global_route -start_incremental

# clock arrival at the outputs of a buffer's loads, which the tree below
# them keeps; loads without an output (diodes, dummy loads) are left out
proc load_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getInst] getName]
    set time [get_property [get_pins $name/X] arrival_max_rise]
    if {![string is double -strict $time]} {
      error "clock_split: no clock arrival at $name/X"
    }
    dict set arrivals $name $time
  }
  return $arrivals
}

proc mean_shift {now then} {
  set sum 0.0
  dict for {name time} $now {
    set sum [expr {$sum + $time - [dict get $then $name]}]
  }
  return [expr {$sum / max(1, [dict size $now])}]
}

# lower routing layers, whose guides of the nets below go up to the clock
# layers
set tech [[ord::get_db] getTech]
set clock_bottom [[$tech findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
set lower {}
for {set level_number [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]} \
    {$level_number < $clock_bottom} {incr level_number} {
  lappend lower [[$tech findRoutingLayer $level_number] getName]
}

set record {}
if {[file exists $record_file]} {
  set file [open $record_file]
  set record [read $file]
  close $file
}
set lift_nets {}
set edits 0

# A split speeds up both groups, by up to 0.9 ns at the slow corner in a
# first trial on run s12's top, where the spine's registers spread over
# 0.7 ns. Once the split is routed, each group's buffer gets a chain of
# delay cells ahead of it, of the type and length that bring the group's
# mean arrival nearest to where it was.
dict for {buffer entry} $record {
  if {[dict get $entry state] ne "split"} {
    continue
  }
  set inst [$block findInst $buffer]
  set net [[$inst findITerm X] getNet]
  set then [dict get $entry arrivals]
  set shift [mean_shift [load_arrivals $net] $then]
  set input [[$inst findITerm A] getNet]
  set x [lindex [$inst getLocation] 0]
  set y [lindex [$inst getLocation] 1]
  # one cell of each type, timed where it will stand
  set trial [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_split_delay_cells 0]] ${buffer}_delay_trial]
  set trial_net [odb::dbNet_create $block ${buffer}_delay_trial]
  $trial_net setSigType CLOCK
  [$inst findITerm A] disconnect
  [$trial findITerm A] connect $input
  [$trial findITerm X] connect $trial_net
  [$inst findITerm A] connect $trial_net
  $trial setLocation $x $y
  $trial setPlacementStatus PLACED
  set best {}
  foreach master $clock_split_delay_cells {
    $trial swapMaster [[ord::get_db] findMaster $master]
    set delay [expr {[mean_shift [load_arrivals $net] $then] - $shift}]
    for {set count 1} {$count <= $clock_split_delay_chain} {incr count} {
      set miss [expr {abs($shift + $count * $delay)}]
      if {![llength $best] || $miss < [lindex $best 2]} {
        set best [list $master $count $miss $delay]
      }
    }
  }
  [$inst findITerm A] disconnect
  [$trial findITerm A] disconnect
  [$trial findITerm X] disconnect
  odb::dbInst_destroy $trial
  odb::dbNet_destroy $trial_net
  [$inst findITerm A] connect $input
  lassign $best master count miss delay
  dict set record $buffer state balanced
  if {$miss >= abs($shift)} {
    puts [format "clock_split: %s, loads %.3f ns from their old arrival, left as they are" $buffer $shift]
    continue
  }
  # the chain, from the net above down to the buffer
  set from $input
  for {set index 1} {$index <= $count} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${buffer}_delay_$index]
    set cell_net [odb::dbNet_create $block ${buffer}_delay_$index]
    $cell_net setSigType CLOCK
    [$cell findITerm A] connect $from
    [$cell findITerm X] connect $cell_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set from $cell_net
  }
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $from
  set now [mean_shift [load_arrivals $net] $then]
  lappend lift_nets $input
  incr edits
  puts [format "clock_split: %s, loads %.3f ns from their old arrival: %d %s of %.3f ns ahead of it, %.3f ns left" \
    $buffer $shift $count $master $delay $now]
}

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
  set then [load_arrivals $net]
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
  # each group keeps its loads' arrivals from before the split
  foreach buffer [list $inst $copy] {
    set arrivals {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      set load [[$iterm getInst] getName]
      if {[dict exists $then $load]} {
        dict set arrivals $load [dict get $then $load]
      }
    }
    dict set record [$buffer getName] [dict create state split arrivals $arrivals]
  }
  lappend lift_nets $net $copy_net [[$inst findITerm A] getNet]
  incr edits
  puts [format "clock_split: %s, %d loads up to %.3f ns at the slow corner: %d of them, %.0f um away, on %s" \
    [$inst getName] [llength $sinks] $worst [llength [lindex $groups $far]] \
    [expr {[lindex $distances $far] / double($dbu)}] $name]
}
puts "clock_split: [llength $splits] clock buffers over $clock_split_slew_limit ns at their loads split"

set file [open $record_file w]
puts $file $record
close $file
if {!$edits} {
  global_route -end_incremental
  puts "clock_split: round $round changes nothing"
  exit 0
}

# only the new cells move in legalization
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
foreach net $lift_nets {
  set runs 0
  foreach layer $lower {
    incr runs [lift_net_guides $net $layer]
  }
  puts "clock_split: [$net getName], $runs runs lifted off [join $lower {, }]"
}

set file [open $stem.changed w]
puts $file [llength $changed]
close $file
write_db $::env(OUTPUT)
