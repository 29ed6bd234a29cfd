# Buffers for antennas that diodes would not mend, sourced by
# flow/antenna_repair.tcl between global_route -start_incremental and
# -end_incremental, where a level sets antenna_buffer_diodes_max.
#
# A diode raises a partial net's bound by the PWL's slope, 400 for each um2
# of diffusion, so a ratio of twice its bound takes some 15 diodes. Such a
# net instead takes a buffer in a gap beside its worst gate pin, which then
# hangs on the buffer's output: the long wire ends at the buffer's larger
# input gate, and the short one to the pin carries the buffer's diffusion.
# The buffer is the smallest of antenna_buffer_cells whose input brings
# every layer of the net under its bound with antenna_buffer_margin to
# spare, taking the gate area of every input on the net as the partial
# net's, which overstates the ratio after the buffer. Clock nets take no
# buffer. The nets that take one lose their wires, and the report that
# comes back leaves them out.

source flow/free_diodes.tcl

# bounds of the technology LEF, layer -> {diffusion ratio ...}
proc antenna_pwl_limits {} {
  set limits {}
  set file [open $::tech_lef]
  set layer ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {ANTENNADIFF(SIDE)?AREARATIO\s+PWL\s*\((.*)\)\s*;} $line -> side points]} {
      dict set limits $layer [regexp -all -inline {[0-9.eE+-]+} $points]
    }
  }
  close $file
  return $limits
}

proc antenna_limit_at {limits layer diffusion} {
  set points [dict get $limits $layer]
  foreach {d0 r0} [lrange $points 0 end-2] {d1 r1} [lrange $points 2 end] {
    if {$d1 eq ""} {
      break
    }
    if {$diffusion >= $d0 && $diffusion <= $d1} {
      return [expr {$d1 == $d0 ? $r1 : $r0 + ($r1 - $r0) * ($diffusion - $d0) / ($d1 - $d0)}]
    }
  }
  return [lindex $points end]
}

# the least diffusion whose bound reaches a bound that the report gives
proc antenna_diffusion_of {limits layer bound} {
  set low 0.0
  set high 1000.0
  if {[antenna_limit_at $limits $layer $low] >= $bound} {
    return 0.0
  }
  for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2.0}]
    if {[antenna_limit_at $limits $layer $middle] >= $bound} {
      set high $middle
    } else {
      set low $middle
    }
  }
  return $high
}

# gate and diffusion areas of the loaded LEF files, master/pin -> um2
proc antenna_pin_areas {kind} {
  set areas {}
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    set file [open $lef]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
        set macro $name
      } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {[regexp "^\\s+ANTENNA${kind}AREA\\s+(\[0-9.\]+)" $line -> area]} {
        set sum [expr {[dict exists $areas $macro/$pin] ? [dict get $areas $macro/$pin] : 0.0}]
        dict set areas $macro/$pin [expr {$sum + $area}]
      }
    }
    close $file
  }
  return $areas
}

# violated rows of a check_antennas report: net -> {{inst pin layer ratio bound} ...}
proc antenna_violations {report} {
  set rows {}
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s+Partial area ratio:\s+([0-9.eE+-]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.eE+-]+) \((Gate|Side) area\) \(VIOLATED\)} $line -> bound]} {
      if {$net eq "" || $pin eq "" || $layer eq "" || $ratio eq ""} {
        close $file
        error "antenna_buffers: a violation outside a net, pin and layer in $report: $line"
      }
      set slash [string last / $pin]
      dict lappend rows $net [list [string range $pin 0 [expr {$slash - 1}]] \
        [string range $pin [expr {$slash + 1}] end] $layer $ratio $bound]
    } elseif {[string match *VIOLATED* $line]} {
      close $file
      error "antenna_buffers: unread violation in $report: $line"
    }
  }
  close $file
  return $rows
}

proc antenna_buffers {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limits [antenna_pwl_limits]
  set gates [antenna_pin_areas GATE]
  set diffusions [antenna_pin_areas DIFF]
  set diode_area [dict get $diffusions $::diode_cell/DIODE]
  set margin $::antenna_buffer_margin
  set ::free_diode_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set gaps [row_gaps $block]
  set reach [expr {round($::antenna_buffer_reach * $dbu)}]
  set index 0
  set buffered {}
  set short {}
  dict for {net_name rows} [antenna_violations $report] {
    set net [find_named $block findNet $net_name]
    if {$net eq "NULL"} {
      error "antenna_buffers: net $net_name from the report not in the design"
    }
    # diodes that every violated layer would need, and the worst pin
    set needed 0
    set worst ""
    set worst_excess 0.0
    foreach row $rows {
      lassign $row inst_name pin_name layer ratio bound
      if {![dict exists $limits $layer]} {
        error "antenna_buffers: no bound for $layer in the technology LEF"
      }
      set diffusion [antenna_diffusion_of $limits $layer $bound]
      set count 0
      while {$count <= $::antenna_buffer_diodes_max
          && [antenna_limit_at $limits $layer [expr {$diffusion + $count * $diode_area}]] < $ratio * (1.0 + $margin)} {
        incr count
      }
      set needed [expr {max($needed, $count)}]
      if {$ratio / $bound > $worst_excess} {
        set worst_excess [expr {$ratio / $bound}]
        set worst $row
      }
    }
    if {$needed <= $::antenna_buffer_diodes_max || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lassign $worst inst_name pin_name layer ratio bound
    set inst [find_named $block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "antenna_buffers: $inst_name/$pin_name from the report not in the design"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    # gate area of every input on the net, and the pin's own
    set net_gate 0.0
    foreach other [$net getITerms] {
      set key [[[$other getInst] getMaster] getName]/[[$other getMTerm] getName]
      if {[$other getIoType] eq "INPUT" && [dict exists $gates $key]} {
        set net_gate [expr {$net_gate + [dict get $gates $key]}]
      }
    }
    set key [[$inst getMaster] getName]/$pin_name
    set own [expr {[dict exists $gates $key] ? [dict get $gates $key] : 0.0}]
    set master ""
    foreach name $::antenna_buffer_cells {
      set input [dict get $gates $name/A]
      set fits 1
      foreach row $rows {
        lassign $row - - row_layer row_ratio row_bound
        if {$row_ratio * $net_gate / ($net_gate - $own + $input) * (1.0 + $margin) > $row_bound} {
          set fits 0
        }
      }
      if {$fits} {
        set master [[ord::get_db] findMaster $name]
        break
      }
    }
    if {$master eq ""} {
      set master [[ord::get_db] findMaster [lindex $::antenna_buffer_cells end]]
      lappend short $inst_name/$pin_name
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [[$inst getBBox] xMin]
      set y [[$inst getBBox] yMin]
    }
    set spot [take_gap gaps $x $y [$master getWidth] $reach]
    if {![llength $spot]} {
      puts "antenna_buffers: no gap within $::antenna_buffer_reach um of $inst_name/$pin_name (net $net_name)"
      continue
    }
    lassign $spot at row orient cost
    while {[$block findInst antenna_buffer_$index] ne "NULL" || [$block findNet antenna_buffer_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master antenna_buffer_$index]
    $buffer setOrient $orient
    $buffer setLocation $at $row
    $buffer setPlacementStatus PLACED
    set load [odb::dbNet_create $block antenna_buffer_net_$index]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $load
    [$buffer findITerm X] connect $load
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend buffered $net_name
    puts [format "antenna_buffers: %s %.1f um from %s/%s (net %s, %.0f on %s against %.0f, %d diodes short)" \
      [$master getName] [expr {$cost / double($dbu)}] $inst_name $pin_name $net_name $ratio $layer $bound $needed]
  }
  puts "antenna_buffers: [llength $buffered] nets given a buffer;\
    [llength $short] of them short of their bound with the largest[expr {[llength $short] ? ": [join $short {, }]" : ""}]"
  if {![llength $buffered]} {
    return $report
  }
  global_connect

  # the report without the buffered nets, for the diodes that follow
  set left [file rootname $report]_unbuffered.rpt
  set in [open $report]
  set out [open $left w]
  set keep 1
  while {[gets $in line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set keep [expr {$name ni $buffered}]
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
  return $left
}
