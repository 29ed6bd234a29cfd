# Registers on a port stand in rows above the port's pins, in pin order,
# and are held there through global placement, so that the placer draws
# their logic to them and not the other way round.
set block [ord::get_db_block]
set row_height 2.72
set port_register_insts {}

proc port_pin_x {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    }
  }
  return ""
}

foreach group $port_register_groups {
  lassign $group patterns x0 x1 y0
  set placed {}
  set unpinned {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $port_register_masters [[$inst getMaster] getName]]} {
      continue
    }
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    set x [port_pin_x $inst]
    if {$x eq ""} {
      lappend unpinned $inst
    } else {
      lappend placed [list $x $inst]
    }
  }
  set middle [expr {($x0 + $x1) / 2.0}]
  foreach inst $unpinned {
    lappend placed [list $middle $inst]
  }

  # rows filled west to east in pin order
  set x $x0
  set y $y0
  foreach entry [lsort -real -index 0 $placed] {
    set inst [lindex $entry 1]
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    if {$x + $width > $x1} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus FIRM
    lappend port_register_insts $inst
    set x [expr {$x + $width}]
  }
  puts "port registers: [llength $placed] of $patterns from y $y0 to [format %.2f $y]"
}

# A register that drives the inputs of one SRAM alone stands in rows just
# outside those pins, so that the macro's pins see a short wire.
proc snap_row {y} {
  set origin $::row_origin
  return [expr {$origin + round(($y - $origin) / $::row_height) * $::row_height}]
}

if {[info exists macro_register_pattern]} {
  set row_origin [expr {[[lindex [$block getRows] 0] getOrigin] ne "" ? [lindex [[lindex [$block getRows] 0] getOrigin] 1] / 1000.0 : 0}]
  set macro_registers 0
  foreach macro [$block getInsts] {
    if {![string match $macro_register_pattern [$macro getName]]} {
      continue
    }
    set box [$macro getBBox]
    set left [expr {[$box xMin] / 1000.0}]
    set right [expr {[$box xMax] / 1000.0}]
    set bottom [expr {[$box yMin] / 1000.0}]
    set top [expr {[$box yMax] / 1000.0}]
    array unset edge_pins
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver ""
      set alone 1
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[$other getInst] ne $macro} {
          set alone 0
        }
      }
      if {$driver eq "" || !$alone || [$driver getPlacementStatus] eq "FIRM"} {
        continue
      }
      if {![regexp $port_register_masters [[$driver getMaster] getName]]} {
        continue
      }
      set point [$iterm getAvgXY]
      set x [expr {[lindex $point 1] / 1000.0}]
      set y [expr {[lindex $point 2] / 1000.0}]
      set distances [list [expr {$y - $bottom}] bottom [expr {$top - $y}] top [expr {$x - $left}] left [expr {$right - $x}] right]
      set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
      lappend edge_pins($edge) [list $x $y $driver]
    }

    # rows parallel to each edge, filled outward in pin order
    foreach edge [array names edge_pins] {
      array unset cursor
      set vertical [expr {$edge eq "left" || $edge eq "right"}]
      set order [expr {$vertical ? 1 : 0}]
      foreach pin [lsort -real -index $order -unique $edge_pins($edge)] {
        lassign $pin x y inst
        if {[$inst getPlacementStatus] eq "FIRM"} {
          continue
        }
        set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
        for {set lane 0} {$lane < $macro_register_depth} {incr lane} {
          if {$vertical} {
            set slot_y [snap_row $y]
            set step [expr {$macro_register_offset + $lane * $macro_register_column}]
            set slot_x [expr {$edge eq "left" ? $left - $step - $width : $right + $step}]
            set key $lane,$slot_y
            if {![info exists cursor($key)]} {
              set cursor($key) 1
              break
            }
          } else {
            set step [expr {$macro_register_offset + $lane * $row_height}]
            set slot_y [snap_row [expr {$edge eq "bottom" ? $bottom - $step - $row_height : $top + $step}]]
            if {![info exists cursor($lane)]} {
              set cursor($lane) -1e9
            }
            set slot_x [expr {max($x - $width / 2.0, $cursor($lane))}]
            if {$slot_x <= $x + $macro_register_reach} {
              set cursor($lane) [expr {$slot_x + $width}]
              break
            }
          }
        }
        $inst setLocation [expr {round($slot_x * 1000)}] [expr {round($slot_y * 1000)}]
        $inst setPlacementStatus FIRM
        lappend port_register_insts $inst
        incr macro_registers
      }
    }
  }
  puts "macro registers: $macro_registers beside the pins of $macro_register_pattern"
}
