# views are written without driving cells, which write_timing_model would
# count into every arc
set lane_view 1
set timing_view 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/floorplan.tcl
set block [ord::get_db_block]

# parasitics of the routed lane where there are wires
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
set corner $::env(VIEW_CORNER)

# boundary as the model sees it, read back from the constraints in force
set written $build/abstract_$corner.sdc
write_sdc -no_timestamp $written
set file [open $written]
set drivers [regexp -all -line {^set_driving_cell} [read $file]]
close $file
file delete $written
puts "abstract: $corner view, [llength [all_inputs]] inputs, $drivers with a driving cell"
if {$drivers} {
  error "abstract: $drivers inputs have a driving cell, which the model would count into its arcs"
}
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(OUTPUT)
if {$corner ne "slow"} {
  exit 0
}

# antenna figures of the cells' and macros' pins
set antenna {}
foreach path [concat [lindex $cell_lefs 0] $macro_lefs] {
  set pin_lef [open $path]
  while {[gets $pin_lef line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
    } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+(ANTENNAGATEAREA|ANTENNADIFFAREA) ([0-9.]+)} $line -> kind value]} {
      dict set antenna $macro/$pin $kind $value
    }
  }
  close $pin_lef
}

# routing levels of a net's wires and vias
proc wire_levels {net} {
  set levels {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $levels
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_RECT]} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        lappend levels [$layer getRoutingLevel]
      }
    }
  }
  return [lsort -unique -integer $levels]
}

# An output's driver reaches a partial net at its pin only on a layer that
# joins them. check_antennas counts a pin's ANTENNADIFFAREA on every layer
# (it reads no LAYER on a pin's areas), so an output whose wires inside the
# level rise above its pin's layer gets no diffusion area: the level above
# then judges the nets at that pin as having no diffusion, as the GDS holds
# on the pin's layer.
set diffusion_withheld {}
proc joins_below_pin {bterm} {
  set pin_level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  set levels [wire_levels [$bterm getNet]]
  return [expr {![llength $levels] || [lindex $levels end] <= $pin_level}]
}

# gate area behind each input port and diffusion area driving each output
proc port_antenna {bterm} {
  set kind [expr {[$bterm getIoType] eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
  set total 0.0
  if {$kind eq "ANTENNADIFFAREA" && ![joins_below_pin $bterm]} {
    lappend ::diffusion_withheld [$bterm getName]
    return [list $kind $total]
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::antenna $key $kind]} {
      set total [expr {$total + [dict get $::antenna $key $kind]}]
    }
  }
  return [list $kind $total]
}

write_abstract_lef -bloat_occupied_layers $build/$level.raw.lef

# The top reaches the centre clock pin through a hole cut in the blockage
# of the pin's layer. The hole is the largest box around the pin that holds
# none of the lane's drawn shapes on that layer, read from an abstract of
# every shape; the frame of routing blockage around the pin is no drawn
# shape and is left out.
set holes 0
set hole_layer ""
proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
if {[llength $centre_clock_pin]} {
  lassign $centre_clock_pin clock_name hole_layer clock_x clock_y clock_size clock_keepout
  set dbu [$block getDbUnitsPerMicron]
  set clock_box ""
  foreach box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getName] eq $hole_layer} {
      set clock_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  if {$clock_box eq ""} {
    error "abstract: $clock_name has no $hole_layer shape"
  }
  lassign $clock_box pin_x1 pin_y1 pin_x2 pin_y2
  set reach [expr {$clock_keepout + 4.0}]
  set search [list [expr {$pin_x1 - $reach}] [expr {$pin_y1 - $reach}] \
    [expr {$pin_x2 + $reach}] [expr {$pin_y2 + $reach}]]

  # the level's own blockages on the layer, which are no drawn shapes
  set blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $hole_layer} {
      lappend blockages [format "%.3f %.3f %.3f %.3f" {*}[lmap value \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
    }
  }

  # drawn shapes near the pin
  write_abstract_lef -bloat_factor 0 $build/$level.shapes.lef
  set shapes {}
  set section ""
  set layer ""
  set file [open $build/$level.shapes.lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^  OBS} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
    } elseif {$section eq "obs" && $layer eq $hole_layer \
        && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      set rect [list $x1 $y1 $x2 $y2]
      if {![boxes_overlap $rect $search]} {
        continue
      }
      if {[format "%.3f %.3f %.3f %.3f" {*}$rect] in $blockages} {
        continue
      }
      # the pin's own net lands inside the pin
      if {$x1 >= $pin_x1 && $x2 <= $pin_x2 && $y1 >= $pin_y1 && $y2 <= $pin_y2} {
        continue
      }
      lappend shapes $rect
    }
  }
  close $file
  file delete $build/$level.shapes.lef
  if {![llength $shapes]} {
    error "abstract: no $hole_layer shapes read near $clock_name"
  }

  # Shrink the box from the search area until no shape overlaps it, each
  # time on the side that leaves the widest narrowest clearance around the
  # pin, then the larger box.
  set hole $search
  set changed 1
  while {$changed} {
    set changed 0
    foreach rect $shapes {
      if {![boxes_overlap $rect $hole]} {
        continue
      }
      lassign $rect x1 y1 x2 y2
      lassign $hole hx1 hy1 hx2 hy2
      set candidates {}
      if {$x2 <= $pin_x1} {
        lappend candidates [list $x2 $hy1 $hx2 $hy2]
      }
      if {$x1 >= $pin_x2} {
        lappend candidates [list $hx1 $hy1 $x1 $hy2]
      }
      if {$y2 <= $pin_y1} {
        lappend candidates [list $hx1 $y2 $hx2 $hy2]
      }
      if {$y1 >= $pin_y2} {
        lappend candidates [list $hx1 $hy1 $hx2 $y1]
      }
      if {![llength $candidates]} {
        error "abstract: a $hole_layer shape at $rect overlaps the clock pin at $clock_box"
      }
      set best ""
      set best_score {-1 -1}
      foreach candidate $candidates {
        lassign $candidate cx1 cy1 cx2 cy2
        set clearance [expr {min($pin_x1 - $cx1, $cx2 - $pin_x2, $pin_y1 - $cy1, $cy2 - $pin_y2)}]
        set area [expr {($cx2 - $cx1) * ($cy2 - $cy1)}]
        if {$clearance > [lindex $best_score 0]
            || ($clearance == [lindex $best_score 0] && $area > [lindex $best_score 1])} {
          set best $candidate
          set best_score [list $clearance $area]
        }
      }
      set hole $best
      set changed 1
    }
  }
  lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
  puts [format "abstract: hole %.3f %.3f %.3f %.3f around the clock pin, %.3f/%.3f/%.3f/%.3f um clear west/east/south/north" \
    $hole_x1 $hole_y1 $hole_x2 $hole_y2 [expr {$pin_x1 - $hole_x1}] [expr {$hole_x2 - $pin_x2}] \
    [expr {$pin_y1 - $hole_y1}] [expr {$hole_y2 - $pin_y2}]]
}

set antenna_pins 0
set raw [open $build/$level.raw.lef]
set lef [open $build/$level.lef w]
set section ""
set obs_layer ""
while {[gets $raw line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section pin
  } elseif {[regexp {^  OBS} $line]} {
    set section obs
  }
  if {$section eq "obs" && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
    set obs_layer $layer
  }
  if {$section eq "obs" && $obs_layer eq $hole_layer \
      && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    foreach {a b c d} [list \
      $x1 $y1 $x2 $hole_y1 \
      $x1 $hole_y2 $x2 $y2 \
      $x1 $hole_y1 $hole_x1 $hole_y2 \
      $hole_x2 $hole_y1 $x2 $hole_y2] {
      puts $lef [format "     RECT  %.3f %.3f %.3f %.3f ;" $a $b $c $d]
    }
    incr holes
    continue
  }
  puts $lef $line
  if {$section eq "pin" && [regexp {^\s+USE SIGNAL} $line]} {
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lassign [port_antenna $bterm] kind area
      # an input with no gate found behind it still stands for one
      if {$kind eq "ANTENNAGATEAREA" && $area == 0} {
        set area 0.06
      }
      if {$area > 0} {
        puts $lef [format "    %s %.4f ;" $kind $area]
        incr antenna_pins
      }
    }
  }
}
close $raw
close $lef
puts "abstract: antenna areas on $antenna_pins pins, [llength [$block getBTerms]] pins in all"
puts "abstract: [llength $diffusion_withheld] outputs without diffusion area, their wires rising above the pin's layer: [lrange $diffusion_withheld 0 9]"
if {[llength $centre_clock_pin] && $holes != 1} {
  error "abstract: expected one $hole_layer blockage, found $holes"
}
