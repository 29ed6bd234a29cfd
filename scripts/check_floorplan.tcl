set level $::env(LEVEL)
source flow/settings/kit.tcl
source flow/settings/$level/floorplan.tcl
source flow/settings/$level/place.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc inside {box region} {
  lassign $region x0 y0 x1 y1
  return [expr {[um [$box xMin]] >= $x0 && [um [$box yMin]] >= $y0 && [um [$box xMax]] <= $x1 && [um [$box yMax]] <= $y1}]
}

proc overlaps {box region {margin 0.0}} {
  lassign $region x0 y0 x1 y1
  return [expr {[um [$box xMax]] > $x0 + $margin && [um [$box xMin]] < $x1 - $margin && [um [$box yMax]] > $y0 + $margin && [um [$box yMin]] < $y1 - $margin}]
}

# Global placement leaves cells off the rows, and legalization moves them by
# up to a row, so keep-outs are judged one row height inside their edges.
set slack_um 2.72

# outline
set die [$block getDieArea]
if {[list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] != [lmap value $die_area {expr {double($value)}}]} {
  fail "die is not $die_area"
}

# routing layers against the locked top layer
set handle [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $handle] -> top_layer
close $handle
set flow_top [lindex [split $signal_layers -] 1]
if {$flow_top ne $top_layer} {
  fail "signal routing ends on $flow_top, the limit is $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# pins on their edges, in order and on the planned layers
foreach group $pin_groups {
  lassign $group edge layers from to names
  set previous -1
  set index 0
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} {
        lappend bits [list -1 $bterm]
      } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> bit]} {
        lappend bits [list $bit $bterm]
      }
    }
    if {![llength $bits]} {
      fail "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      set bterm [lindex $bit 1]
      set pins [$bterm getBPins]
      if {[llength $pins] != 1} {
        fail "[$bterm getName] has [llength $pins] pins"
        continue
      }
      set box [lindex [[lindex $pins 0] getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      set expected [lindex $layers [expr {$index % [llength $layers]}]]
      if {$layer ne $expected} {
        fail "[$bterm getName] on $layer, planned $expected"
      }
      switch $edge {
        bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [centre_x $box]}
        top {set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [centre_x $box]}
        left {set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [centre_y $box]}
        right {set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [centre_y $box]}
      }
      if {!$on_edge} {
        fail "[$bterm getName] is not on the $edge edge"
      }
      if {$along < $from - 1 || $along > $to + 1} {
        fail "[$bterm getName] at $along, outside $from to $to"
      }
      if {$along <= $previous} {
        fail "[$bterm getName] out of order"
      }
      set previous $along
      incr index
    }
  }
}

# clock pin at the centre
if {[llength $centre_clock_pin]} {
  lassign $centre_clock_pin name layer x y
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne $layer || abs([centre_x $box] - $x) > 1 || abs([centre_y $box] - $y) > 2} {
    fail "$name is not at the centre on $layer"
  }
}

# lanes and srams where the floorplan puts them
set lanes {}
set srams 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set location [lmap value [$inst getLocation] {um $value}]
  if {[regexp "^${lane_pattern}\$" $name -> lane]} {
    set expected [list [expr {double($lane_x + $lane * $lane_pitch)}] [expr {double($lane_y)}]]
    if {$location != $expected || [$inst getOrient] ne "R0"} {
      fail "$name at $location [$inst getOrient], planned $expected R0"
    }
    dict set lanes $lane [lindex $expected 0]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach row $sram_rows {
    lassign $row pattern y orientation
    if {[regexp "^${pattern}\$" $name -> lane]} {
      incr srams
      set box [$inst getBBox]
      set centre [expr {[dict get $lanes $lane] + $lane_width / 2.0}]
      if {abs([centre_x $box] - $centre) > 0.5 || abs([um [$box yMin]] - $y) > 0.01} {
        fail "$name is not centred under lane $lane at y $y"
      }
      if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], planned $orientation"
      }
      if {![$inst isFixed]} {
        fail "$name is not fixed"
      }
    }
  }
}
if {[dict size $lanes] != $lane_count || $srams != $sram_total} {
  fail "found [dict size $lanes] lanes and $srams srams, planned $lane_count and $sram_total"
}

# keep-outs, utilization and scan flops
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set cells 0
set in_soft 0
set logic_cells 0
set plain_flops {}
set soft_regions {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$blockage isSoft]} {
    lappend soft_regions $region
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo_region [list \
      [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
      [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
    lappend macro_regions $halo_region
    set free_area [expr {$free_area - [um [$box getDX]] * [um [$box getDY]]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[regexp {__(df|edf|dl)[a-z]*_[0-9]+$} [$master getName]] && ![regexp {clkp} [$master getName]]
      && [$master getName] ne $lockup_cell} {
    lappend plain_flops [$inst getName]
  }
  if {![$inst isPlaced]} {
    continue
  }
  foreach region $rowless_regions {
    if {[overlaps $box $region $slack_um]} {
      fail "[$inst getName] lies in the keep-out $region"
    }
  }
  if {[$master getName] eq $tap_cell} {
    continue
  }
  incr logic_cells
  foreach region $soft_regions {
    if {[overlaps $box $region $slack_um]} {
      incr in_soft
    }
  }
}
if {[info exists macro_regions]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach region $macro_regions {
      if {[overlaps [$inst getBBox] $region $slack_um]} {
        fail "[$inst getName] lies within $macro_halo um of a macro"
      }
    }
  }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization %.1f%%, limit %.1f%%" $utilization $utilization_limit]
if {$utilization > $utilization_limit} {
  fail [format "utilization %.1f%% is above %.1f%%" $utilization $utilization_limit]
}
puts "cells in sram gaps $in_soft of $logic_cells"
if {$in_soft > 0.02 * $logic_cells} {
  fail "$in_soft cells stand in the gaps between sram columns"
}
puts "flops without scan [llength $plain_flops]"
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops have no scan input, such as [lindex $plain_flops 0]"
}

# scan chains, traced from each scan input through buffers, lockup
# latches and lanes to the matching scan output
source flow/settings/$level/scan.tcl
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [$master getName] eq $::lockup_cell) || ([$master isBlock] && [string match scan_in* $pin])} {
        lappend found $iterm
      } elseif {[$master getType] eq "CORE" && [llength [$inst getITerms]] <= 6 && $pin eq "A" && [$inst findITerm X] ne "NULL"} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}
proc chain_ends {net} {
  set ends {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [$inst findITerm X] ne "NULL"} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $ends
}
# nets of the scan enable's buffer tree
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set pending $enable_nets
while {[llength $pending]} {
  set pending [lassign $pending current]
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [$inst findITerm X] ne "NULL"} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && $out ni $enable_nets} {
        lappend enable_nets $out
        lappend pending $out
      }
    }
  }
}
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set broken ""
  for {set step 0} {$step < 100000} {incr step} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      set broken "forks after $length flops"
      break
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set out [$inst findITerm [string map {scan_in scan_out} [[$iterm getMTerm] getName]]]
    } elseif {[[$inst getMaster] getName] eq $lockup_cell} {
      set out [$inst findITerm Q]
    } else {
      set out [$inst findITerm Q]
      incr length
      if {[[$inst findITerm SCE] getNet] ni $enable_nets} {
        set broken "[$inst getName] has no scan enable"
        break
      }
    }
    set net [$out getNet]
    if {$net eq "NULL"} {
      set broken "ends at [$inst getName]"
      break
    }
  }
  set ends [chain_ends $net]
  if {$broken eq "" && "scan_out\[$chain\]" ni $ends} {
    set broken "ends at {$ends}"
  }
  puts "scan chain $chain: $length flops"
  if {$broken ne ""} {
    fail "scan chain $chain $broken"
  }
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$chains != $scan_chains} {
  fail "$chains scan chains, planned $scan_chains"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops on chains"
}

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "unconnected supply pins [llength $unconnected]"
if {[llength $unconnected]} {
  fail "[llength $unconnected] supply pins are unconnected, such as [lindex $unconnected 0]"
}

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: pass"
exit 0
