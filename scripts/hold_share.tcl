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

set failures 0
set limit 8.0
set databases [setting DATABASES {build/hsr_lane/12_final.odb build/manatee_hsr/12_final.odb}]

# repair_timing -hold names every buffer it inserts hold<N>
set pattern [setting HOLD_PATTERN {^hold[0-9]+$}]

puts [format "%-12s %10s %14s %6s %12s %8s %7s  %s" level cells "area (um2)" hold "hold (um2)" share limit database]
foreach path $databases {
  if {![file readable $path]} {
    fail "missing $path"
    continue
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  # the level's own cells, without macros, taps, fill and decap
  set cell_area 0.0
  set cells 0
  set hold_area 0.0
  set holds 0
  set hold_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp $pattern [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr holds
      dict incr hold_masters [$master getName]
    }
  }
  set level [$block getName]
  odb::dbDatabase_destroy $database
  if {!$cells} {
    fail "$path holds no cells"
    continue
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "%-12s %10d %14.1f %6d %12.1f %7.2f%% %6.1f%%  %s" $level $cells $cell_area $holds $hold_area $share $limit $path]
  dict for {master count} $hold_masters {
    puts "  $count $master"
  }
  if {$share >= $limit} {
    fail [format "%s: hold buffers take %.2f%% of the cell area, the limit is under %.1f%%" $level $share $limit]
  }
}

if {$failures} {
  puts "hold_share: $failures failures"
  exit 1
}
puts "hold_share: pass"
exit 0
