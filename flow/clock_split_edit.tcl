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

# A chain of delay cells ahead of a buffer's input, placed where the buffer
# stands; returns its cells
proc insert_chain {inst master count prefix} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set cells {}
  set from $input
  for {set index 1} {$index <= $count} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    set cell_net [odb::dbNet_create $block ${prefix}_net_$index]
    $cell_net setSigType CLOCK
    [$cell findITerm A] connect $from
    [$cell findITerm X] connect $cell_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set from $cell_net
  }
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $from
  return $cells
}

proc remove_chain {inst cells} {
  set input [[[lindex $cells 0] findITerm A] getNet]
  [$inst findITerm A] disconnect
  foreach cell $cells {
    set net [[$cell findITerm X] getNet]
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  [$inst findITerm A] connect $input
}

# A split speeds up both groups, by up to 1.2 ns at the slow corner on run
# s12's top, where the spine's registers spread over 0.7 ns. Once the
# split is routed, each group's buffer gets a chain of delay cells ahead of
# it, of the type and length that bring the group's mean arrival nearest
# to where it was.
dict for {buffer entry} $record {
  if {[dict get $entry state] ne "split"} {
    continue
  }
  set inst [$block findInst $buffer]
  set net [[$inst findITerm X] getNet]
  set then [dict get $entry arrivals]
  set shift [mean_shift [load_arrivals $net] $then]
  set best {}
  foreach master $clock_split_delay_cells {
    for {set count 1} {$count <= $clock_split_delay_chain} {incr count} {
      set cells [insert_chain $inst $master $count ${buffer}_trial]
      set miss [mean_shift [load_arrivals $net] $then]
      remove_chain $inst $cells
      if {![llength $best] || abs($miss) < abs([lindex $best 2])} {
        set best [list $master $count $miss]
      }
    }
  }
  lassign $best master count miss
  dict set record $buffer state balanced
  if {abs($miss) >= abs($shift)} {
    puts [format "clock_split: %s, loads %.3f ns from their old arrival, left as they are" $buffer $shift]
    continue
  }
  insert_chain $inst $master $count ${buffer}_delay
  lappend lift_nets [[[$block findInst ${buffer}_delay_1] findITerm A] getNet]
  incr edits
  puts [format "clock_split: %s, loads %.3f ns from their old arrival: %d %s ahead of it, %.3f ns left" \
    $buffer $shift $count $master $miss]
}

# The skew target counts from the lanes' latest register, whose arrival
# the top sees only through the lanes' timing views. Registers of the
# level that arrive before the floor, which is derived from it, get a delay
# cell ahead of the buffer that clocks them, the first of the floor cells
# that lifts them over the floor without taking any of its registers over
# the ceiling. Arrivals are the midpoint of early and late, as the skew
# figure takes them.
set floor_clock [sta::find_clock $clock_split_clock]
set edge_times [dict create rise [$floor_clock time rise] fall [$floor_clock time fall]]
foreach edge {rise fall} {
  dict set edge_times $edge [sta::time_sta_ui [dict get $edge_times $edge]]
}

# each register's clock pin with the edge that it takes; a pin listed for
# both edges counts with the falling one
proc register_edges {} {
  set edges {}
  foreach edge {rise fall} {
    foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $::clock_split_clock] {
      dict set edges [get_full_name $pin] $edge
    }
  }
  return $edges
}
set register_edges [register_edges]

proc register_midpoint {pin} {
  set edge [dict get $::register_edges [get_full_name $pin]]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock_split: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0 - [dict get $::edge_times $edge]}]
}

proc driven_registers {inst} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] \
      -filter "direction==input"] {
    if {[dict exists $::register_edges [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc midpoint_range {pins} {
  set times {}
  foreach pin $pins {
    lappend times [register_midpoint $pin]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set early_drivers {}
foreach name [dict keys $register_edges] {
  set pin [get_pins $name]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] || [register_midpoint $pin] >= $clock_split_register_floor} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set inst [$block findInst [get_full_name $driver]]
  if {$inst eq "NULL" || [$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} {
    error "clock_split: [get_full_name $pin] arrives before the floor behind a cell that is no buffer"
  }
  dict set early_drivers [$inst getName] $inst
}
dict for {name inst} $early_drivers {
  set pins [driven_registers $inst]
  lassign [midpoint_range $pins] first last
  set chosen ""
  foreach master $clock_split_floor_cells {
    set cells [insert_chain $inst $master 1 ${name}_floor_trial]
    lassign [midpoint_range $pins] now_first now_last
    remove_chain $inst $cells
    if {$now_first >= $clock_split_register_floor && $now_last <= $clock_split_register_ceiling} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    error [format "clock_split: no floor cell lifts the %d registers of %s (%.3f to %.3f ns) into %.3f to %.3f ns" \
      [llength $pins] $name $first $last $clock_split_register_floor $clock_split_register_ceiling]
  }
  insert_chain $inst $chosen 1 ${name}_floor
  lassign [midpoint_range $pins] now_first now_last
  incr edits
  puts [format "clock_split: %s, %d registers from %.3f to %.3f ns: %s ahead of it, now %.3f to %.3f ns" \
    $name [llength $pins] $first $last $chosen $now_first $now_last]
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
