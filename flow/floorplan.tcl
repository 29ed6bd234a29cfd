source flow/load.tcl
source flow/settings/$level/floorplan.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# die, rows and tracks
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform_dir/make_tracks.tcl

# bus bits in index order, west to east or south to north
proc ports_in_order {names} {
  set found {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} {
        lappend bits [list -1 $bterm_name]
      } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
        lappend bits [list $index $bterm_name]
      }
    }
    if {![llength $bits]} {
      error "floorplan: no port matches $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# nearest track of a layer to a coordinate along an edge
proc on_track {layer_name direction position} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [expr {round($position * 1000.0)}]
  set index [expr {round(double($dbu - $origin) / $step)}]
  return [expr {($origin + $index * $step) / 1000.0}]
}

# pins of one group spread evenly over a stretch of an edge, layers alternating
proc place_pin_group {edge layers from to names} {
  lassign $::die_area die_x0 die_y0 die_x1 die_y1
  set pins [ports_in_order $names]
  set step [expr {double($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      bottom {set location [list [on_track $layer x $along] $die_y0]}
      top {set location [list [on_track $layer x $along] $die_y1]}
      left {set location [list $die_x0 [on_track $layer y $along]]}
      right {set location [list $die_x1 [on_track $layer y $along]]}
    }
    place_pin -pin_name $pin -layer $layer -location $location \
      -pin_size [dict get $::pin_sizes $edge $layer] -force_to_die_boundary -placed_status
    incr index
  }
}

# pins
foreach group $pin_groups {
  place_pin_group {*}$group
}

# clock pin inside the outline
if {[llength $centre_clock_pin]} {
  lassign $centre_clock_pin pin_name layer_name x y size keepout
  set layer [$tech findLayer $layer_name]
  set half [expr {round($size * 500)}]
  set centre_x [expr {round([on_track $layer_name x $x] * 1000)}]
  set centre_y [expr {round($y * 1000)}]
  set bterm [$block findBTerm $pin_name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
    [expr {$centre_x + $half}] [expr {$centre_y + $half}]
  $bpin setPlacementStatus FIRM

  # The top lands a via from above on this pin, so a frame of routing
  # blockage keeps the lane's own wires on the pin's layer away from it.
  set inner [expr {$half + round(0.3 * 1000)}]
  set outer [expr {$half + round($keepout * 1000)}]
  foreach {x1 y1 x2 y2} [list \
    -$outer -$outer $outer -$inner \
    -$outer $inner $outer $outer \
    -$outer -$inner -$inner $inner \
    $inner -$inner $outer $inner] {
    odb::dbObstruction_create $block $layer [expr {$centre_x + $x1}] [expr {$centre_y + $y1}] \
      [expr {$centre_x + $x2}] [expr {$centre_y + $y2}]
  }
}

# lanes by instance name, one column each
set lane_columns {}
foreach inst [$block getInsts] {
  if {[regexp "^${lane_pattern}\$" [$inst getName] -> lane]} {
    set x [expr {$lane_x + $lane * $lane_pitch}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * 1000)}] [expr {round($lane_y * 1000)}]
    $inst setPlacementStatus FIRM
    dict set lane_columns $lane $x
  }
}
if {[dict size $lane_columns] != $lane_count} {
  error "floorplan: found [dict size $lane_columns] lanes, expected $lane_count"
}

# srams centred under their lane
set sram_count 0
foreach row $sram_rows {
  lassign $row pattern y orientation
  foreach inst [$block getInsts] {
    if {[regexp "^${pattern}\$" [$inst getName] -> lane]} {
      set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
      set x [expr {[dict get $lane_columns $lane] + ($lane_width - $width) / 2.0}]
      $inst setOrient $orientation
      $inst setLocation [expr {round($x * 200) * 5}] [expr {round($y * 1000)}]
      $inst setPlacementStatus FIRM
      incr sram_count
    }
  }
}
if {$sram_count != $sram_total} {
  error "floorplan: placed $sram_count srams, expected $sram_total"
}

# no rows where no logic may stand
foreach region $rowless_regions {
  lassign $region x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $y0 * 1000 && [$box yMin] < $y1 * 1000} {
      odb::dbRow_destroy $row
    }
  }
}

# soft blockages keep logic out of the gaps between sram columns
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box xMax] [$box yMin] [$box yMax]]
  }
}
set lefts [lsort -integer [dict keys $columns]]
for {set index 1} {$index < [llength $lefts]} {incr index} {
  set west [dict get $columns [lindex $lefts [expr {$index - 1}]]]
  set east_x [lindex $lefts $index]
  set west_x [tcl::mathfunc::max {*}[lmap box $west {lindex $box 0}]]
  set low [tcl::mathfunc::min {*}[lmap box $west {lindex $box 1}]]
  set high [tcl::mathfunc::max {*}[lmap box $west {lindex $box 2}]]
  create_blockage -soft -region [list \
    [expr {$west_x / 1000.0 + $macro_halo}] [expr {$low / 1000.0}] \
    [expr {$east_x / 1000.0 - $macro_halo}] [expr {$high / 1000.0}]]
}

# utilization of the free core area
set core [$block getCoreArea]
set core_area_um2 [expr {[$core dx] * [$core dy] / 1e6}]
set macro_area_um2 0.0
set cell_area_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area_um2 [expr {$macro_area_um2 + $area}]
  } else {
    set cell_area_um2 [expr {$cell_area_um2 + $area}]
  }
}
set utilization [expr {100.0 * $cell_area_um2 / ($core_area_um2 - $macro_area_um2)}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "core area        %12.1f um2" $core_area_um2]
puts $report [format "macro area       %12.1f um2" $macro_area_um2]
puts $report [format "cell area        %12.1f um2" $cell_area_um2]
puts $report [format "cells            %12d" [llength [$block getInsts]]]
puts $report [format "utilization      %12.1f %%" $utilization]
close $report
puts [format "floorplan: utilization %.1f%% of the free core" $utilization]

write_db $::env(OUTPUT)
