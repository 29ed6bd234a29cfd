proc arrival {pin edge side} {
  set time [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $time]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

set status [catch {
  source scripts/flat_session.tcl
  set clock_name [setting CLOCK clk]
  set skew_limit 0.8
  set insertion_limit 6.0
  set tap_limit 0.150

  # Each register's arrival is taken on its active edge, early and late. Skew
  # and tap spread use the midpoint, insertion the late arrival.
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL" || $clock eq ""} {
    error "no clock $clock_name"
  }
  set edge_time [dict create rise [ns [$clock time rise]] fall [ns [$clock time fall]]]
  set middle {}
  set late {}
  set macro_pins 0
  foreach edge {rise fall} {
    foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $clock_name] {
      set offset [dict get $edge_time $edge]
      set early_time [expr {[arrival $pin $edge min] - $offset}]
      set late_time [expr {[arrival $pin $edge max] - $offset}]
      dict set middle [get_full_name $pin] [expr {($early_time + $late_time) / 2}]
      dict set late [get_full_name $pin] $late_time
      if {[get_property [get_cells -of_objects $pin] ref_name] in $typical_names} {
        incr macro_pins
      }
    }
  }
  if {![dict size $middle]} {
    error "no register on $clock_name"
  }
  set order [lsort -real -stride 2 -index 1 $middle]
  lassign [lrange $order 0 1] earliest earliest_time
  lassign [lrange $order end-1 end] latest latest_time
  set skew [expr {$latest_time - $earliest_time}]
  lassign [lrange [lsort -real -stride 2 -index 1 $late] end-1 end] deepest insertion

  # taps: the first cells behind each lane's clock pin, compared by name
  set taps {}
  foreach lane $lanes {
    foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
      set name [get_full_name $pin]
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set inner [string range $name [string length $lane/] end]
      dict set taps $inner $lane [expr {([arrival $pin rise min] + [arrival $pin rise max]) / 2}]
    }
  }
  set spread 0.0
  set widest ""
  dict for {inner arrivals} $taps {
    if {[dict size $arrivals] != [llength $lanes]} {
      error "$inner stands behind the clock pin of [join [dict keys $arrivals] {, }] only"
    }
    set times [dict values $arrivals]
    set width [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    if {$widest eq "" || $width > $spread} {
      set spread $width
      set widest $inner
    }
  }
  if {$widest eq ""} {
    error "no cell behind the lanes' clock pins"
  }

  set lines [list "clock $clock_name through both levels, $mode mode, $corner corner, [dict size $middle] register clock pins, $macro_pins of them on srams"]
  lappend lines [format "%-10s %9s %9s  %s" figure "ns" "limit" "where"]
  lappend lines [format "%-10s %9.3f %9.3f  %s to %s" skew $skew $skew_limit $earliest $latest]
  lappend lines [format "%-10s %9.3f %9.3f  %s" insertion $insertion $insertion_limit $deepest]
  lappend lines [format "%-10s %9.3f %9.3f  %s" "tap spread" $spread $tap_limit $widest]
  foreach lane $lanes {
    lappend lines [format "%-10s %9.3f %9s  %s" $lane [dict get $taps $widest $lane] "" $lane/$widest]
  }

  # arrivals by level, for the record only
  set regions {}
  dict for {name time} $middle {
    set region spine
    foreach lane $lanes {
      if {[string first $lane/ $name] == 0} {
        set region $lane
      }
    }
    dict lappend regions $region $time
  }
  lappend lines [format "%-10s %9s %9s %9s %9s" region registers earliest latest spread]
  foreach region [concat spine $lanes] {
    if {![dict exists $regions $region]} {
      continue
    }
    set times [dict get $regions $region]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    lappend lines [format "%-10s %9d %9.3f %9.3f %9.3f" $region [llength $times] $first $last [expr {$last - $first}]]
  }

  set report_file $report_dir/clock_${mode}_$corner.rpt
  set report [open $report_file w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report

  if {$skew > $skew_limit} {
    fail [format "skew %.3f ns is over %.3f ns at the %s corner" $skew $skew_limit $corner]
  }
  if {$insertion > $insertion_limit} {
    fail [format "insertion %.3f ns is over %.3f ns at the %s corner" $insertion $insertion_limit $corner]
  }
  if {$spread > $tap_limit} {
    fail [format "tap spread %.3f ns is over %.3f ns at the %s corner" $spread $tap_limit $corner]
  }
} message]

if {$status} {
  puts "ERROR clock_figures: $message"
  exit 1
}
if {$failures} {
  puts "clock_figures: $failures failures"
  exit 1
}
puts "clock_figures: pass"
exit 0
