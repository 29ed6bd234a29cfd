# Antenna diodes on a routed level, each in the nearest gap of the rows
# beside the gate that breaks the rule, so that no placed cell moves and
# only the nets of the diodes are routed again. repair_antennas instead
# legalizes its diodes beside the gate, which on the lane's full rows moved
# neighbours: run s7's first round of 495 diodes then rerouted 1,402 nets
# and began the detailed route at 10,417 violations.

# gate pins over the ratio, {net inst pin} each, from a check_antennas
# report, with names as the report writes them
proc antenna_gate_pins {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set pins {}
  set net ""
  set pin ""
  set counted {}
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $file
        error "free_diodes: a violation outside a net and pin in $report: $line"
      }
      if {[dict exists $counted $net/$pin]} {
        continue
      }
      dict set counted $net/$pin 1
      set slash [string last / $pin]
      lappend pins [list $net [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
    }
  }
  close $file
  return $pins
}

# an object by the name that a report gives, with its brackets escaped
# or not
proc find_named {block method name} {
  set found [$block $method $name]
  if {$found eq "NULL"} {
    set found [$block $method [string map {\\ {}} $name]]
  }
  return $found
}

# free intervals of every row, in dbu: row y -> {x0 x1 ...}, sorted
proc row_gaps {block} {
  set used {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::free_diode_row_height} {
      dict lappend used $y [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y
    set site [[$row getSite] getWidth]
    set x1 [expr {$x0 + [$row getSiteCount] * $site}]
    set free {}
    set cursor $x0
    if {[dict exists $used $y]} {
      foreach span [lsort -integer -index 0 [dict get $used $y]] {
        lassign $span left right
        if {$left > $cursor} {
          lappend free [list $cursor [expr {min($left, $x1)}]]
        }
        set cursor [expr {max($cursor, $right)}]
      }
    }
    if {$cursor < $x1} {
      lappend free [list $cursor $x1]
    }
    dict set gaps $y [list $x0 $site [$row getOrient] $free]
  }
  return $gaps
}

# The nearest free position for a cell of width w to the point (x, y), at
# most reach dbu away, or an empty list; the gap is taken.
proc take_gap {gaps_name x y width reach} {
  upvar $gaps_name gaps
  set best ""
  set best_cost [expr {$reach + 1}]
  dict for {row entry} $gaps {
    set dy [expr {abs($row + $::free_diode_row_height / 2 - $y)}]
    if {$dy >= $best_cost} {
      continue
    }
    lassign $entry origin site orient free
    set index 0
    foreach span $free {
      lassign $span left right
      # positions on the site grid inside the gap
      set first [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($right - $width - $origin) / $site) * $site}]
      if {$last >= $first} {
        set want [expr {$x - $width / 2}]
        set at [expr {$origin + round(double($want - $origin) / $site) * $site}]
        set at [expr {min(max($at, $first), $last)}]
        set cost [expr {abs($at + $width / 2 - $x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $index $at $orient]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best row index at orient
  lassign [dict get $gaps $row] origin site orient_row free
  lassign [lindex $free $index] left right
  set pieces {}
  if {$at > $left} {
    lappend pieces [list $left $at]
  }
  if {$at + $width < $right} {
    lappend pieces [list [expr {$at + $width}] $right]
  }
  set free [lreplace $free $index $index {*}$pieces]
  dict set gaps $row [list $origin $site $orient_row $free]
  return [list $at $row $orient $best_cost]
}

# One diode beside each gate pin over the ratio. Returns the names of the
# new diodes; a pin with no gap within the reach is reported and left.
proc place_free_diodes {report diode_cell reach_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  if {$master eq "NULL"} {
    error "free_diodes: no master $diode_cell"
  }
  set diode_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set diode_pin [$mterm getName]
    }
  }
  set ::free_diode_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width [$master getWidth]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set gaps [row_gaps $block]
  set placed {}
  set left {}
  set distances {}
  set index 0
  while {[$block findInst antenna_diode_$index] ne "NULL"} {
    incr index
  }
  foreach entry [antenna_gate_pins $report] {
    lassign $entry net_name inst_name pin_name
    set net [find_named $block findNet $net_name]
    set inst [find_named $block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "free_diodes: $net_name or $inst_name/$pin_name from the report not in the design"
    }
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    if {!$found} {
      set x [[$inst getBBox] xMin]
      set y [[$inst getBBox] yMin]
    }
    set spot [take_gap gaps $x $y $width $reach]
    if {![llength $spot]} {
      lappend left $inst_name/$pin_name
      continue
    }
    lassign $spot at row orient cost
    set diode [odb::dbInst_create $block $master antenna_diode_$index]
    incr index
    $diode setOrient $orient
    $diode setLocation $at $row
    $diode setPlacementStatus FIRM
    [$diode findITerm $diode_pin] connect $net
    lappend placed [$diode getName]
    lappend distances [expr {$cost / double([$block getDbUnitsPerMicron])}]
  }
  set distances [lsort -real $distances]
  puts [format "free_diodes: %d diodes placed, %s um from their gates (median %s), %d beyond 10 um;\
    %d pins without a gap within %.0f um%s" [llength $placed] \
    [expr {[llength $distances] ? [format "%.1f to %.1f" [lindex $distances 0] [lindex $distances end]] : "n/a"}] \
    [expr {[llength $distances] ? [format "%.1f" [lindex $distances [expr {[llength $distances] / 2}]]] : "n/a"}] \
    [llength [lmap d $distances {expr {$d > 10.0 ? $d : [continue]}}]] [llength $left] $reach_um \
    [expr {[llength $left] ? ": [join $left {, }]" : ""}]]
  return $placed
}
