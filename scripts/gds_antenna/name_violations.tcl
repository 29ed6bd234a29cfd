package require json

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(JSON)]
set result [json::json2dict [read $file]]
close $file
if {[dict exists $result error]} {
  error "name_violations: $::env(JSON) records a failed check: [dict get $result error]"
}
if {![dict exists $result violations]} {
  error "name_violations: $::env(JSON) has no list of violations"
}
set top [dict get $result inputs top]

# instances by grid bin, macros apart
set bin [expr {20 * $dbu}]
set grid [dict create]
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  for {set ix [expr {[$box xMin] / $bin}]} {$ix <= [$box xMax] / $bin} {incr ix} {
    for {set iy [expr {[$box yMin] / $bin}]} {$iy <= [$box yMax] / $bin} {incr iy} {
      dict lappend grid $ix,$iy $inst
    }
  }
}

proc contains {box x y} {
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# the smallest instance whose box holds the point
proc instance_at {x y} {
  set key [expr {$x / $::bin}],[expr {$y / $::bin}]
  if {![dict exists $::grid $key]} {
    return NULL
  }
  set best NULL
  set best_area 0
  foreach inst [dict get $::grid $key] {
    set box [$inst getBBox]
    if {[contains $box $x $y]} {
      set area [expr {double([$box getDX]) * [$box getDY]}]
      if {$best eq "NULL" || $area < $best_area} {
        set best $inst
        set best_area $area
      }
    }
  }
  return $best
}

proc inside_macro {x y} {
  foreach inst $::macros {
    if {[contains [$inst getBBox] $x $y]} {
      return $inst
    }
  }
  return NULL
}

# whether a wire shape of the net on the layer lies under one of the points
proc net_covers {net layer points} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] vx vy
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer} {
            continue
          }
          foreach point $points {
            lassign $point x y
            set x [expr {$x - $vx}]
            set y [expr {$y - $vy}]
            if {[contains $box $x $y]} {
              return 1
            }
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq $layer} {
        foreach point $points {
          if {[contains $shape {*}$point]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# whether a pin shape of the instance on the layer lies under one of the
# points, for clusters that reach no routing on the layer
proc pin_covers {iterm layer points} {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry shape_layer rect
    if {[$shape_layer getName] ne $layer} {
      continue
    }
    foreach point $points {
      if {[contains $rect {*}$point]} {
        return 1
      }
    }
  }
  return 0
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

# Pins that can carry the gate, inputs first. Other pins come after them
# because a few cells (sky130_fd_sc_hd__dlymetal6s2s_1) join a gate of
# their own to the output within the cell.
proc gate_pins {inst} {
  set inputs {}
  set others {}
  foreach iterm [$inst getITerms] {
    if {[signal_net $iterm] eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    } else {
      lappend others $iterm
    }
  }
  return [concat $inputs $others]
}

proc dbu_point {point} {
  lassign $point x y
  list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
}

set lines {}
set rows {}
set errors 0
set report [dict create]
foreach violation [dict get $result violations] {
  set layer [dict get $violation layer]
  set ratio [format %.2f [dict get $violation ratio]]
  set limit [format %.2f [dict get $violation limit]]
  set figures "$ratio on $layer, against $limit"
  set circuit [lindex [split [dict get $violation cluster] :] 0]
  if {[$tech findLayer $layer] eq "NULL"} {
    lappend lines "error: layer $layer not in the database ($figures)"
    incr errors
    continue
  }
  set points [lmap point [dict get $violation points] {dbu_point $point}]

  # instances that hold the gates
  set holders {}
  set missing {}
  foreach gate [dict get $violation gates] {
    lassign [dbu_point $gate] x y
    set inst [instance_at $x $y]
    if {$inst eq "NULL"} {
      lappend missing "([join $gate {, }])"
    } elseif {[lsearch -exact $holders $inst] < 0} {
      lappend holders $inst
    }
  }
  if {[llength $missing]} {
    lappend lines "error: no instance holds the gate at [join $missing { }] ($figures)"
    incr errors
    continue
  }

  # the net under the points, among the nets of those instances
  set found NULL
  foreach inst $holders {
    foreach iterm [gate_pins $inst] {
      set net [signal_net $iterm]
      if {[net_covers $net $layer $points] || [pin_covers $iterm $layer $points]} {
        set found $net
        break
      }
    }
    if {$found ne "NULL"} {
      break
    }
  }
  if {$found eq "NULL"} {
    set macro NULL
    foreach point $points {
      set macro [inside_macro {*}$point]
      if {$macro eq "NULL"} {
        break
      }
    }
    if {[llength $points] && $macro ne "NULL"} {
      lappend lines "[$macro getName] (inside the macro, no top-level net under any point): $figures"
    } elseif {$circuit ne $top && [llength $holders] == 1} {
      set inst [lindex $holders 0]
      lappend lines "[$inst getName] (inside [[$inst getMaster] getName], no top-level net): $figures"
    } else {
      set shown [lmap point [dict get $violation points] {format "(%s)" [join $point {, }]}]
      lappend lines "error: no net of the gates' instances has $layer under [join $shown { }]\
        ($figures, cluster [dict get $violation cluster])"
      incr errors
    }
    continue
  }

  set net_name [$found getName]
  foreach inst $holders {
    set pins {}
    foreach iterm [gate_pins $inst] {
      if {[$iterm getNet] eq $found && ([$iterm getIoType] eq "INPUT" || ![llength $pins])} {
        lappend pins $iterm
      }
    }
    if {![llength $pins]} {
      lappend lines "error: [$inst getName] holds a gate but has no input on $net_name ($figures)"
      incr errors
      continue
    }
    # a cell names every input on the net, a macro the first pin
    if {[[$inst getMaster] isBlock]} {
      set pins [lrange $pins 0 0]
    }
    foreach iterm $pins {
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      lappend lines "$pin (net $net_name): $figures"
      dict lappend report $net_name [list $pin [[$inst getMaster] getName] $layer $ratio $limit \
        [dict get $violation kind]]
      set basis [expr {[dict get $violation ratio] * [dict get $violation gate_area]}]
      lappend rows [join [list $net_name [$inst getName] [[$iterm getMTerm] getName] $layer \
        [dict get $violation ratio] [dict get $violation limit] [dict get $violation gate_area] \
        [dict get $violation diff_area] $basis] "\t"]
    }
  }
}

set file [open $::env(OUTPUT) w]
foreach line $lines {
  puts $file $line
}
close $file

# the figures of each named pin, for the flow's repair
set file [open $::env(OUTPUT).tsv w]
foreach row $rows {
  puts $file $row
}
close $file

# the layout of a check_antennas report, for the diode placement
set file [open $::env(OUTPUT).antenna.rpt w]
dict for {net_name entries} $report {
  puts $file "Net: $net_name"
  set shown {}
  foreach entry $entries {
    lassign $entry pin master layer ratio limit kind
    if {[dict exists $shown $pin/$layer]} {
      continue
    }
    dict set shown $pin/$layer 1
    set basis [expr {$kind eq "side" ? "Side area" : "Gate area"}]
    puts $file "  Pin:   $pin ($master)"
    puts $file "    Layer: $layer"
    puts $file "      Partial area ratio: $ratio"
    puts $file "      Required ratio: $limit ($basis) (VIOLATED)"
    puts $file ""
  }
  puts $file ""
}
close $file

puts "name_violations: [llength [dict get $result violations]] violations, [llength $lines] lines,\
  $errors not named"
if {$errors} {
  exit 1
}
