# Nets between the south band's port registers and the spine strip cross
# the SRAM rows in the centre gap. Each gets a repeater at every level of
# the gap, and each load hangs on the segment that reaches its height.
set block [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster $port_repeater_buffer]
lassign $port_repeater_box box_x0 box_y0 box_x1 box_y1
lassign $port_repeater_gap gap_x0 gap_x1

proc term_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  set point [$term getAvgXY]
  if {[llength $point] == 3 && [lindex $point 0]} {
    return [list [expr {[lindex $point 1] / 1000.0}] [expr {[lindex $point 2] / 1000.0}]]
  }
  lassign [[$term getInst] getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc in_box {point} {
  lassign $point x y
  return [expr {$x >= $::box_x0 && $x <= $::box_x1 && $y >= $::box_y0 && $y <= $::box_y1}]
}

set chains 0
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  set driver ""
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      set driver ""
      break
    }
  }
  if {[llength [$net getBTerms]] && $driver eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [term_point $iterm] $iterm]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    continue
  }
  set start [term_point $driver]

  # up from the box to the strip, or down from the strip into it
  set far 0
  if {[in_box $start]} {
    foreach load $loads {
      if {[lindex $load 0 1] >= $port_repeater_far} {
        set far 1
      }
    }
    set levels [lsort -real $port_repeater_levels]
  } elseif {[lindex $start 1] >= $port_repeater_far} {
    foreach load $loads {
      if {[in_box [lindex $load 0]]} {
        set far 1
      }
    }
    set levels [lsort -real -decreasing $port_repeater_levels]
  }
  if {!$far} {
    continue
  }
  set up [expr {[lindex $levels 0] < [lindex $levels end]}]

  # repeaters spread across the gap, one chain a column of sites
  set offset [expr {$chains * 5.52}]
  set width [expr {$gap_x1 - $gap_x0}]
  set x [expr {$gap_x0 + fmod($offset, $width)}]
  set row [expr {floor($offset / $width)}]
  set segment $net
  set segments {}
  foreach level $levels {
    set repeater [odb::dbInst_create $block $repeater_master port_repeater_$repeaters]
    incr repeaters
    set y [expr {$level + 2.72 * $row}]
    $repeater setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $segment
    set segment [odb::dbNet_create $block port_repeater_net_$repeaters]
    [$repeater findITerm X] connect $segment
    lappend segments [list $level $segment]
  }

  # each load on the last segment that has reached its height
  foreach load $loads {
    set y [lindex $load 0 1]
    set target ""
    foreach entry $segments {
      lassign $entry level segment
      if {($up && $y >= $level) || (!$up && $y <= $level)} {
        set target $segment
      }
    }
    if {$target ne ""} {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $target
    }
  }
  incr chains
}
puts "port repeaters: $chains nets, $repeaters repeaters"

# SRAM inputs driven from afar. A register that drives a macro's input and
# also other cells is not placed beside the macro (flow/port_registers.tcl),
# and in trial t7 such address copies stood 238 to 284 um from their pins,
# with 1.59 ns of slew at the slow corner on one pin after the last ECO
# route. Each macro input pin whose driver stands farther than
# macro_input_reach um gets a buffer of its own just outside the macro's
# nearest edge, which then drives the pin alone.
if {[info exists macro_input_reach]} {
  set reach [expr {round($macro_input_reach * 1000)}]
  set offset [expr {round($macro_register_offset * 1000)}]
  set macro_inputs 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || ![string match $macro_register_pattern [$macro getName]]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [string match clk* [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] - px py
      lassign [$driver getAvgXY] - dx dy
      if {abs($px - $dx) + abs($py - $dy) <= $reach} {
        continue
      }
      set distances [list [expr {$py - [$box yMin]}] bottom [expr {[$box yMax] - $py}] top \
        [expr {$px - [$box xMin]}] left [expr {[$box xMax] - $px}] right]
      switch [lindex [lsort -integer -stride 2 -index 0 $distances] 1] {
        bottom { set py [expr {[$box yMin] - $offset}] }
        top { set py [expr {[$box yMax] + $offset}] }
        left { set px [expr {[$box xMin] - $offset}] }
        right { set px [expr {[$box xMax] + $offset}] }
      }
      insert_buffer -buffer_cell $macro_input_buffer \
        -load_pins [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] \
        -buffer_name macro_input_$macro_inputs -net_name macro_input_net_$macro_inputs
      incr macro_inputs
    }
  }
  puts "port repeaters: $macro_inputs macro inputs farther than $macro_input_reach um from their driver given a buffer beside the pin"
}
