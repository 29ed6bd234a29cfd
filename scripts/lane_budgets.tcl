proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc middle {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# one figure over both edges, or empty where the pin has no timed path
proc edges {pin script pick} {
  set values {}
  foreach edge {rise fall} {
    set arrival_late [get_property $pin arrival_max_$edge]
    set arrival_early [get_property $pin arrival_min_$edge]
    set slack_late [get_property $pin slack_max_$edge]
    set slack_early [get_property $pin slack_min_$edge]
    set known 1
    foreach value [list $arrival_late $arrival_early $slack_late $slack_early] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        set known 0
      }
    }
    if {$known} {
      lappend values [expr $script]
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

source flow/settings/kit.tcl
set run [setting RUN ""]
if {$run eq ""} {
  error "RUN names the run that the figures come from"
}
set corner [setting CORNER slow]
set output [setting OUTPUT doc/generated/lane_budgets_$corner.rst]
set ::env(SIGNOFF_MODE) func
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set period 13.333
set setup_uncertainty 0.4
set hold_uncertainty 0.05
set limits {input_max 6.0 output_max 6.0 input_min 0.3 output_min 0.3}
read_liberty [dict get $corner_libs $corner]

# The lane's budgets count from the mean clock arrival at its registers,
# which is read from the lane alone, as its sign-off sees it. That takes a
# session of its own, because a module once read keeps the top from
# linking the lanes to their Liberty models.
if {[setting LANE_ALONE 0]} {
  read_verilog build/hsr_lane/hsr_lane.v
  link_design hsr_lane
  read_spef build/hsr_lane/hsr_lane_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/hsr_lane.sdc
  puts [format "lane: mean register arrival %.6f ns" [mean_clock_arrival clk]]
  exit 0
}
set lane_text [exec env LANE_ALONE=1 sta -no_init -no_splash -exit [info script]]
if {![regexp {lane: mean register arrival (\S+) ns} $lane_text -> lane_insertion]} {
  error "no lane arrival from the lane's session: $lane_text"
}
puts [format "lane: mean register arrival %.3f ns behind its clock pin" $lane_insertion]

set ::clock_tree_built 1
read_liberty $sram_lib
read_liberty build/hsr_lane/hsr_lane_$corner.lib
read_verilog build/manatee_hsr/manatee_hsr.v
link_design manatee_hsr
foreach lane $lanes {
  if {[get_property [get_cells $lane] is_hierarchical]} {
    error "$lane links to the netlist, not to the lane's model"
  }
}
read_spef build/manatee_hsr/manatee_hsr_$corner.spef
read_sdc constraints/manatee_hsr.sdc
set_propagated_clock [all_clocks]

# spine side of every lane pin, against the lane's own reference
set figures {}
array set untimed {}
array set over {}
array set count {}
foreach lane $lanes {
  set reference [expr {[middle [get_pins $lane/clk]] + $lane_insertion}]
  dict set figures $lane reference $reference
  dict set figures $lane tap [middle [get_pins $lane/clk]]
  foreach pin [get_pins $lane/*] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk VDD VSS}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set late [edges $pin {$arrival_late} max]
      set early [edges $pin {$arrival_early} min]
      if {$late eq ""} {
        lappend untimed($lane) $name
        continue
      }
      set items [list input_max [expr {$late - $reference}] input_min [expr {$early - $reference}]]
    } else {
      # required times at the pin, as external delays against the reference
      set required_late [edges $pin {$arrival_late + $slack_late} min]
      set required_early [edges $pin {$arrival_early - $slack_early} max]
      if {$required_late eq ""} {
        lappend untimed($lane) $name
        continue
      }
      set items [list output_max [expr {$period - $setup_uncertainty + $reference - $required_late}] \
        output_min [expr {$required_early - $hold_uncertainty - $reference}]]
    }
    foreach {item value} $items {
      set side [expr {$item in {input_min} ? "min" : "max"}]
      if {![dict exists $figures $lane $item] || ($side eq "max" ? $value > [lindex [dict get $figures $lane $item] 0] \
          : $value < [lindex [dict get $figures $lane $item] 0])} {
        dict set figures $lane $item [list $value $name]
      }
      set limit [dict get $limits $item]
      if {($item eq "input_min" && $value < $limit) || ($item ne "input_min" && $value > $limit)} {
        lappend over($lane,$item) $name
      }
      incr count($lane,$item)
    }
  }
}

# table for the integration notes
set rows {}
lappend rows [list "tap arrival at the lane's clock pin (ns)" {*}[lmap lane $lanes {format %.3f [dict get $figures $lane tap]}]]
lappend rows [list "reference, tap plus the lane's mean (ns)" {*}[lmap lane $lanes {format %.3f [dict get $figures $lane reference]}]]
foreach {item text} {
  input_max "latest input arrival (ns), at most 6.0"
  output_max "output delay the spine needs (ns), at most 6.0"
  input_min "earliest input change (ns), at least 0.3"
  output_min "output hold the spine needs (ns), at most 0.3"
} {
  set values {}
  set names {}
  set misses {}
  foreach lane $lanes {
    lassign [dict get $figures $lane $item] value name
    lappend values [format %.3f $value]
    lappend names "``$name``"
    set beyond [expr {[info exists over($lane,$item)] ? [llength $over($lane,$item)] : 0}]
    lappend misses "$beyond of $count($lane,$item)"
  }
  lappend rows [list $text {*}$values]
  lappend rows [list "  worst pin" {*}$names]
  lappend rows [list "  pins beyond the budget" {*}$misses]
}
lappend rows [list "pins without a timed path" {*}[lmap lane $lanes {
  expr {[info exists untimed($lane)] ? [llength $untimed($lane)] : 0}
}]]

set header [list "spine side, $corner corner" {*}[lmap lane $lanes {string map {u_lane "lane "} $lane}]]
set widths {}
for {set index 0} {$index < [llength $header]} {incr index} {
  lappend widths [tcl::mathfunc::max {*}[lmap row [concat [list $header] $rows] {string length [lindex $row $index]}]]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc line {row widths} {
  set cells {}
  foreach text $row width $widths {
    lappend cells [format "%-${width}s" $text]
  }
  return [string trimright [join $cells "  "]]
}
set file [open $output w]
puts $file ".. Generated by scripts/lane_budgets.tcl from run $run, $corner corner; rewrite it"
puts $file "   with make lane-budgets RUN=<run> and do not edit it by hand."
puts $file ""
puts $file [format "Measured in run %s at the %s corner, func mode, on the routed top with" $run $corner]
puts $file [format "extracted parasitics and the lanes' %s Liberty models. The lane's own mean" $corner]
puts $file [format "register arrival is %.3f ns behind its clock pin." $lane_insertion]
puts $file ""
puts $file $rule
puts $file [line $header $widths]
puts $file $rule
foreach row $rows {
  puts $file [line $row $widths]
}
puts $file $rule
close $file
puts "lane budgets of run $run at the $corner corner in $output"
foreach lane $lanes {
  if {[info exists untimed($lane)]} {
    puts "$lane untimed: $untimed($lane)"
  }
  foreach item {input_max output_max input_min output_min} {
    if {[info exists over($lane,$item)]} {
      puts "$lane beyond the $item budget: $over($lane,$item)"
    }
  }
}
foreach lane $lanes {
  foreach item {input_max output_max input_min output_min} {
    lassign [dict get $figures $lane $item] value name
    puts [format "%s %-10s %7.3f %s" $lane $item $value $name]
  }
}
