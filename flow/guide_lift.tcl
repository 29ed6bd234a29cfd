proc boxes_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Rewrites the net's guides: each run on the layer longer than one gcell
# goes two layers up, and the layer and the one above it stay in the run's
# end gcells, where the other guides meet it, and in those that hold a pin
# of the net. The router also uses the layers next to a guide's: with the
# run copied to the layer just above as well, it laid four of 112 lifted
# nets on met1 again in a trial on t13's routed top, where the other 108
# came out under the ratio. Returns the number of runs lifted; a net with
# any is stripped of its wires.
proc lift_net_guides {net layer} {
  set tech [[ord::get_db] getTech]
  set low [$tech findLayer $layer]
  set mid [$tech findRoutingLayer [expr {[$low getRoutingLevel] + 1}]]
  set high [$tech findRoutingLayer [expr {[$low getRoutingLevel] + 2}]]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set guides {}
  set lifted 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set via [$guide getViaLayer]
    set width [$box dx]
    set height [$box dy]
    set gcell [expr {min($width, $height)}]
    if {[$guide getLayer] ne $low || max($width, $height) <= $gcell} {
      lappend guides [list [$guide getLayer] $via $rect]
      continue
    }
    incr lifted
    lassign $rect x1 y1 x2 y2
    lappend guides [list $high $high $rect]
    set horizontal [expr {$width > $height}]
    set start [expr {$horizontal ? $x1 : $y1}]
    set end [expr {$horizontal ? $x2 : $y2}]
    for {set at $start} {$at < $end} {incr at $gcell} {
      set next [expr {min($at + $gcell, $end)}]
      set cell [expr {$horizontal ? [list $at $y1 $next $y2] : [list $x1 $at $x2 $next]}]
      set keep [expr {$at == $start || $next >= $end}]
      foreach pin $pins {
        if {[boxes_touch $cell $pin]} {
          set keep 1
        }
      }
      if {$keep} {
        lappend guides [list $low $mid $cell] [list $mid $high $cell]
      }
    }
  }
  if {!$lifted} {
    return 0
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide guide_layer via rect
    if {$via eq "NULL"} {
      set via $guide_layer
    }
    odb::dbGuide_create $net $guide_layer $via [odb::new_Rect {*}$rect] 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return $lifted
}
