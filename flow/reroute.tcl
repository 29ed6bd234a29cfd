# cells as placed, to find those that a repair changes or moves
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Nets on changed, moved or new cells lose their wires, to be routed again
# between global_route -start_incremental and -end_incremental. A cell that
# abuts a changed one can lose the access point of a pin whose wire stays
# (DRT-1231 on reset pins of untouched flops, one to four of them an ECO
# round on the top), so the nets of those neighbours are routed again too,
# unless the repair placed its cells in gaps without moving any.
proc release_changed_nets {block before {neighbour_nets 1}} {
  set changed {}
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set changed_nets [dict size $nets]

  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set reach [[[lindex [$block getRows] 0] getSite] getWidth]
  set neighbours 0
  foreach name [expr {$neighbour_nets ? $changed : {}}] {
    set box [[$block findInst $name] getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right other
      if {[$other getName] eq $name || $right < [$box xMin] - $reach || $left > [$box xMax] + $reach} {
        continue
      }
      incr neighbours
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "reroute: [llength $changed] cells changed, $changed_nets of their nets and\
    [expr {[dict size $nets] - $changed_nets}] nets of $neighbours abutting cells rerouted"
  return $changed
}

proc openroad_session {script log} {
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec $openroad -no_init -no_splash -threads $::env(THREADS) -exit -log $log \
    $script >@ stdout 2>@ stderr
}

# Detailed route of a repaired database in sessions of their own
# (flow/eco_route.tcl). The router can stop with DRT-1231 on pins that it
# finds without an access point, on nets that the repair did not touch, and
# a second route in the same session then kept 550 violations. Each such
# pin's net therefore loses its wires in the next session, which starts
# again from the repaired database; in a trial on the top of run s2 the
# route then ended clean.
proc route_sessions {repaired output summary changed} {
  lassign [list $::env(INPUT) $::env(OUTPUT)] input_was output_was
  set access_pins {}
  set done 0
  for {set attempt 0} {$attempt < 5 && !$done} {incr attempt} {
    set log $::build/logs/[file rootname [file tail $output]]_route_$attempt.log
    array set ::env [list INPUT $repaired OUTPUT $output ACCESS_PINS [join $access_pins " "] \
      CHANGED_CELLS $changed ROUTE_SUMMARY $summary]
    if {![catch {openroad_session flow/eco_route.tcl $log} message]} {
      set done 1
      break
    }
    set file [open $log]
    set text [read $file]
    close $file
    set found {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      if {$pin ni $access_pins} {
        lappend found $pin
      }
    }
    if {![string match *DRT-1231* $text] || ![llength $found]} {
      error "reroute: the route failed ($log): $message"
    }
    lappend access_pins {*}$found
    puts "reroute: [llength $found] pins without access point, their nets routed anew: $found"
  }
  array set ::env [list INPUT $input_was OUTPUT $output_was]
  if {!$done} {
    error "reroute: pins without access point after five routes: $access_pins"
  }
}

# Antennas that only the real wires show. Each round repairs them on the
# routed database and routes again only the nets of the diodes and of the
# cells that they moved. A repair followed by a plain detailed_route sent
# the router back through every guide: in run s6 the lane's two antenna
# rounds took 185 and 135 minutes, after a first route of 110.
proc antenna_sessions {routed output} {
  lassign [list $::env(INPUT) $::env(OUTPUT)] input_was output_was
  set current $routed
  for {set round 1} {$round <= $::antenna_rounds} {incr round} {
    set stem [file rootname $output]_antenna_$round
    array set ::env [list INPUT $current OUTPUT $stem.odb]
    file delete $stem.odb $stem.changed
    openroad_session flow/antenna_repair.tcl $::build/logs/[file tail $stem].log
    if {![file exists $stem.odb]} {
      break
    }
    set file [open $stem.changed]
    set changed [string trim [read $file]]
    close $file
    route_sessions $stem.odb ${stem}_routed.odb [file tail $stem] $changed
    file delete $stem.odb $stem.changed
    if {$current ne $routed} {
      file delete $current
    }
    set current ${stem}_routed.odb
  }
  array set ::env [list INPUT $input_was OUTPUT $output_was]
  if {$current eq $routed} {
    file copy -force $routed $output
    # a copy keeps its source's date, which would leave it older than the
    # content hash of its input and have make build it again
    file mtime $output [clock seconds]
  } else {
    file rename -force $current $output
  }
}
