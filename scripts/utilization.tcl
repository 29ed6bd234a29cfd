proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# area covered by a list of {x0 y0 x1 y1} rectangles, overlaps counted once
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

set failures 0
set databases [setting DATABASES {build/hsr_lane/12_final.odb build/manatee_hsr/12_final.odb}]

# ceiling given in the specification
set plan [setting PLAN doc/plan.rst]
set handle [open $plan]
set found [regexp {allows\s+at\s+most\s+(\d+(?:\.\d+)?)%\s+at\s+either\s+level} [read $handle] -> plan_limit]
close $handle
if {!$found} {
  puts "ERROR utilization: $plan gives no utilization ceiling"
  exit 1
}

puts [format "%-12s %12s %12s %12s %12s %8s %6s %6s  %s" level "core (um2)" "macros" "blockages" "cells" used plan flow database]
foreach path $databases {
  if {![file readable $path]} {
    fail "missing $path"
    continue
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set level [$block getName]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $micron}}]
  lassign $core_box core_x0 core_y0 core_x1 core_y1

  # macros and placement blockages, clipped to the core
  set macro_boxes {}
  set blocked_boxes {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbDatabase_destroy $database
  set clipped {}
  foreach box [concat $macro_boxes $blocked_boxes] {
    lassign [lmap value $box {expr {$value / $micron}}] x0 y0 x1 y1
    lappend clipped [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
      [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
  }
  set macro_area [union_area [lrange $clipped 0 [llength $macro_boxes]-1]]
  set covered [union_area $clipped]
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set free_area [expr {$core_area - $covered}]

  # the flow's ceiling for the level
  set settings flow/settings/$level/floorplan.tcl
  if {![file readable $settings]} {
    fail "$level has no $settings"
    continue
  }
  set reader [interp create]
  $reader eval [list source $settings]
  set flow_limit [$reader eval {set utilization_limit}]
  interp delete $reader

  set used [expr {100.0 * $cell_area / $free_area}]
  puts [format "%-12s %12.1f %12.1f %12.1f %12.1f %7.1f%% %5.1f%% %5.1f%%  %s" $level $core_area $macro_area \
    [expr {$covered - $macro_area}] $cell_area $used $plan_limit $flow_limit $path]
  if {$used > $plan_limit} {
    fail [format "%s: %.1f%% of the core is used, the specification allows %.1f%%" $level $used $plan_limit]
  }
  if {$used > $flow_limit} {
    fail [format "%s: %.1f%% of the core is used, the flow allows %.1f%%" $level $used $flow_limit]
  }
}

if {$failures} {
  puts "utilization: $failures failures"
  exit 1
}
puts "utilization: pass"
exit 0
