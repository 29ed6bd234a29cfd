# One round of the last repairs on a routed level, in a session of its
# own (flow/eco_fix.tcl). It writes the repaired database, with the nets to
# route again stripped of their wires, and the count of changed cells
# beside it, only where it changes something.
#
# It splits the registers of each clock buffer whose registers see more
# slew at the typical corner (parasitics in FIX_SPEF) than the level's
# limit between the buffer and a copy of it placed among the farther group,
# and gives each gate pin still over the antenna ratio a diode in the gap
# nearest to any pin of its net, the driver included.
set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/route.tcl
source flow/settings/$level/eco_fix.tcl
source flow/reroute.tcl
source flow/free_diodes.tcl
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ECO_FIX_ROUND)
set stem [file rootname $::env(OUTPUT)]

set before [cell_states $block]
global_route -start_incremental

# Two groups of sinks by location (two-means from the two sinks farthest
# apart). Each sink is {iterm x y}; returns the two lists.
proc split_by_location {sinks} {
  set far -1
  foreach a $sinks {
    foreach b $sinks {
      set d [expr {hypot([lindex $a 1] - [lindex $b 1], [lindex $a 2] - [lindex $b 2])}]
      if {$d > $far} {
        set far $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups {{} {}}
    foreach sink $sinks {
      lassign $sink iterm x y
      set nearest 0
      set best Inf
      foreach index {0 1} {
        lassign [lindex $centres $index] cx cy
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$d < $best} {
          set best $d
          set nearest $index
        }
      }
      lset groups $nearest [concat [lindex $groups $nearest] [list $sink]]
    }
    set moved {}
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
      }
      set n [expr {max(1, [llength $group])}]
      lappend moved [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [list $groups $centres]
}

set clock_splits 0
set split_nets {}
read_spef $::env(FIX_SPEF)
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__clkbuf_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set worst 0.0
  set sinks {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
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
  if {$worst <= $eco_fix_clock_sink_slew_limit || [llength $sinks] < 2} {
    continue
  }
  lassign [split_by_location $sinks] groups centres
  # the buffer keeps the group whose centre is nearer to it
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
  # the buffer's net, whose cells stay, is routed again without them
  lappend split_nets $net
  # at the far group's centre, on the site grid; legalized below
  lassign [lindex $centres $far] cx cy
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] x0 y0
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set x [expr {$x0 + round(($cx - [[$inst getMaster] getWidth] / 2.0 - $x0) / $site) * $site}]
  set y [expr {$y0 + round(($cy - $height / 2.0 - $y0) / $height) * $height}]
  $copy setLocation $x $y
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  incr clock_splits
  puts [format "eco_fix: %s, %d registers up to %.1f ps at the typical corner: %d of them on %s at (%.1f, %.1f) um" \
    [$inst getName] [llength $sinks] [expr {$worst * 1000.0}] [llength [lindex $groups $far]] $name \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco_fix: $clock_splits clock buffers over $eco_fix_clock_sink_slew_limit ns at their registers split"

# diodes, each in the free gap nearest to any pin of the net
set report $build/reports/[file tail $stem]_antennas.rpt
set antennas [check_antennas -report_file $report]
puts "eco_fix: $antennas nets over the antenna ratio"
set diodes 0
if {$antennas} {
  set master [[ord::get_db] findMaster $diode_cell]
  set width [$master getWidth]
  set ::free_diode_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {round($eco_fix_diode_reach * $dbu)}]
  set gaps [row_gaps $block]
  set index 0
  while {[$block findInst eco_fix_diode_$index] ne "NULL"} {
    incr index
  }
  set left {}
  foreach entry [antenna_gate_pins $report] {
    lassign $entry net_name inst_name pin_name
    set net [find_named $block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco_fix: net $net_name from the report not in the design"
    }
    set best ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      set trial $gaps
      set spot [take_gap trial $x $y $width $reach]
      if {[llength $spot] && ($best eq "" || [lindex $spot 3] < [lindex $best 0 3])} {
        set best [list $spot $trial [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$best eq ""} {
      lappend left $inst_name/$pin_name
      continue
    }
    lassign $best spot gaps beside
    lassign $spot at row orient cost
    set diode [odb::dbInst_create $block $master eco_fix_diode_$index]
    incr index
    $diode setOrient $orient
    $diode setLocation $at $row
    $diode setPlacementStatus FIRM
    [$diode findITerm DIODE] connect $net
    incr diodes
    puts [format "eco_fix: %s on %s for %s/%s, %.1f um from %s" [$diode getName] $net_name $inst_name \
      $pin_name [expr {$cost / double($dbu)}] $beside]
  }
  if {[llength $left]} {
    error "eco_fix: no gap within $eco_fix_diode_reach um of any pin of the nets of [join $left {, }]"
  }
}

if {!$clock_splits && !$diodes} {
  global_route -end_incremental
  puts "eco_fix: round $round changes nothing"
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
set changed [release_changed_nets $block $before 0]
foreach net $split_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set file [open $stem.changed w]
puts $file [llength $changed]
close $file
write_db $::env(OUTPUT)
