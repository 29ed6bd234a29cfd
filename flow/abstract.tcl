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
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(OUTPUT)
if {$corner ne "slow"} {
  exit 0
}

# antenna figures of the cells' pins
set antenna {}
set cell_lef [open [lindex $cell_lefs 0]]
while {[gets $cell_lef line] >= 0} {
  if {[regexp {^MACRO (\S+)} $line -> macro]} {
  } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {^\s+(ANTENNAGATEAREA|ANTENNADIFFAREA) ([0-9.]+)} $line -> kind value]} {
    dict set antenna $macro/$pin $kind $value
  }
}
close $cell_lef

# gate area behind each input port and diffusion area driving each output
proc port_antenna {bterm} {
  set kind [expr {[$bterm getIoType] eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
  set total 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::antenna $key $kind]} {
      set total [expr {$total + [dict get $::antenna $key $kind]}]
    }
  }
  return [list $kind $total]
}

write_abstract_lef -bloat_occupied_layers $build/$level.raw.lef

# the top lands its clock via inside a hole cut in the met4 blockage
set holes 0
set hole_layer ""
if {[llength $centre_clock_pin]} {
  lassign $centre_clock_pin clock_name hole_layer clock_x clock_y clock_size clock_keepout
  set clock_box ""
  foreach box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getName] eq $hole_layer} {
      set clock_box $box
    }
  }
  if {$clock_box eq ""} {
    error "abstract: $clock_name has no $hole_layer shape"
  }
  set dbu [$block getDbUnitsPerMicron]
  set hole_x1 [expr {[$clock_box xMin] / double($dbu) - $clock_keepout}]
  set hole_y1 [expr {[$clock_box yMin] / double($dbu) - $clock_keepout}]
  set hole_x2 [expr {[$clock_box xMax] / double($dbu) + $clock_keepout}]
  set hole_y2 [expr {[$clock_box yMax] / double($dbu) + $clock_keepout}]
}

# The pad on the clock pin is the level's only shape on its layer (the
# final stage checks this), so that layer keeps no blockage: the top routes
# over the lane on it.
set pad_layer ""
if {[llength $centre_clock_pad]} {
  set pad_layer [lindex $centre_clock_pad 0]
}
set dropped 0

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
    if {$layer eq $pad_layer} {
      incr dropped
    }
  }
  if {$section eq "obs" && $obs_layer ne "" && $obs_layer eq $pad_layer \
      && ([regexp {^\s+LAYER } $line] || [regexp {^\s+RECT } $line])} {
    continue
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
      if {$area > 0} {
        puts $lef [format "    %s %.4f ;" $kind $area]
      }
    }
  }
}
close $raw
close $lef
if {[llength $centre_clock_pin] && $holes != 1} {
  error "abstract: expected one $hole_layer blockage, found $holes"
}
if {$pad_layer ne "" && $dropped > 1} {
  error "abstract: expected at most one $pad_layer blockage, found $dropped"
}
