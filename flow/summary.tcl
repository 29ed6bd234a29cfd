proc corner_slack {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    return "n/a"
  }
  return [format "%.3f" [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc corner_tns {corner side} {
  set scene [sta::find_scene $corner]
  return [format "%.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# stage figures, printed and written to reports/STAGE_summary.txt
proc write_summary {stage args} {
  set lines [list "stage $stage"]
  foreach corner $::corners {
    lappend lines [format "%-6s setup wns %s tns %s, hold wns %s tns %s" $corner \
      [corner_slack $corner max] [corner_tns $corner max] \
      [corner_slack $corner min] [corner_tns $corner min]]
  }

  # hold buffers against the logic area, without taps, fill and decap
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  lappend lines [format "cell area %.1f um2, hold buffers %d, %.1f um2, %.2f%%" \
    $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]

  foreach {name value} $args {
    lappend lines "$name $value"
  }
  set report [open $::build/reports/${stage}_summary.txt w]
  foreach line $lines {
    puts $report $line
    puts $line
  }
  close $report
}

# signal wire length of a global route
proc grt_length {} {
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    foreach {segments layer_length} [grt::route_layer_lengths $net] {
      incr length $layer_length
    }
  }
  return [format "%.0f um" [expr {$length / 1000.0}]]
}

# slowest, mean and fastest register clock arrival at each corner
proc latency_spread {} {
  lassign [::clock_arrival::measure clk] name pins means
  set figures {}
  foreach corner $::corners {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    lappend figures [format "%s %.3f/%.3f/%.3f ns" $corner \
      [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
      [expr {[dict get $means $corner] * 1e9}] \
      [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
  }
  return [join $figures ", "]
}
