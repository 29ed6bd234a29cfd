set status [catch {
  source scripts/flat_session.tcl

  # paths through the lane pins, either way, in a group of their own
  set boundary {}
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      if {[get_name $pin] ne "clk"} {
        lappend boundary $pin
      }
    }
  }
  group_path -name lane_boundary -through $boundary

  # worst and total negative slack of each group
  set rows {}
  foreach side {max min} {
    foreach group [sta::path_group_names] {
      if {$group eq "unconstrained"} {
        continue
      }
      # A search frees the path ends of the one before, so the worst slack
      # is read before the next.
      set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        continue
      }
      set worst [ns [[lindex $ends 0] slack]]
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -path_delay $side -path_group [list $group] \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [ns [$end slack]]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      lappend rows [list $side $group $worst $total $failing]
    }
  }

  set lines [list "flat timing of $top_name with four $lane_name netlists, $mode mode, $corner corner"]
  lappend lines [format "%-6s %-16s %10s %12s %8s" check group "wns (ns)" "tns (ns)" failing]
  foreach row $rows {
    lassign $row side group worst total failing
    lappend lines [format "%-6s %-16s %10.3f %12.3f %8d" [expr {$side eq "max" ? "setup" : "hold"}] $group $worst $total $failing]
  }
  set worst_slack {}
  foreach side {max min} name {setup hold} {
    dict set worst_slack $name [ns [sta::worst_slack_cmd $side]]
    set total [ns [sta::total_negative_slack_cmd $side]]
    lappend lines [format "%-6s %-16s %10.3f %12.3f" $name all [dict get $worst_slack $name] $total]
  }

  # summary, then the worst paths of every group
  set report_file $report_dir/flat_${mode}_$corner.rpt
  set report [open $report_file w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  dict for {name worst} $worst_slack {
    if {$worst < 0} {
      fail [format "%s slack %.3f ns at the %s corner in %s mode" $name $worst $corner $mode]
    }
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report_file
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report_file
  puts "paths in $report_file"
} message]

if {$status} {
  puts "ERROR flat_timing: $message"
  exit 1
}
if {$failures} {
  puts "flat_timing: $failures failures"
  exit 1
}
puts "flat_timing: pass"
exit 0
