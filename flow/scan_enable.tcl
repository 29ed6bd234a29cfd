# scan-enable tree: trunks from the east-edge port along the spine strip
# and the south band, and a leaf buffer for each cluster of enable pins
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]

proc pin_point {iterm} {
  set point [$iterm getAvgXY]
  if {[llength $point] == 3 && [lindex $point 0]} {
    return [list [expr {[lindex $point 1] / 1000.0}] [expr {[lindex $point 2] / 1000.0}]]
  }
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc enable_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm X] connect $output
  return $output
}

# every enable pin, by column and band
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
array unset groups
foreach iterm $sinks {
  lassign [pin_point $iterm] x y
  set column 0
  foreach edge $scan_enable_column_edges {
    if {$x >= $edge} {
      incr column
    }
  }
  if {$y >= [lindex $scan_enable_band_edges 1]} {
    set band north
  } elseif {$y >= [lindex $scan_enable_band_edges 0]} {
    set band middle
  } else {
    set band south
  }
  lappend groups($column,$band) [list $x $y $iterm]
}

# trunk buffers, each at its point and on its driver's net
foreach node $scan_enable_trunk {
  lassign $node name x y driver
  if {$driver eq "scan_en"} {
    set input $enable_net
  } else {
    set input $trunk_net($driver)
  }
  set trunk_net($name) [enable_buffer $name $scan_enable_trunk_buffer $x $y $input]
}

# leaves: pins of a group in runs along x, a buffer at the pin nearest
# the run's centre, fed from the column's trunk buffer
set leaves 0
foreach key [lsort [array names groups]] {
  lassign [split $key ,] column band
  set feeder [dict get $scan_enable_feeders $band]$column
  set pins [lsort -real -index 0 $groups($key)]
  set runs [expr {int(ceil(double([llength $pins]) / $scan_enable_leaf_pins))}]
  set size [expr {int(ceil(double([llength $pins]) / $runs))}]
  for {set start 0} {$start < [llength $pins]} {incr start $size} {
    set run [lrange $pins $start [expr {$start + $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $run {
      set sum_x [expr {$sum_x + [lindex $pin 0]}]
      set sum_y [expr {$sum_y + [lindex $pin 1]}]
    }
    set centre_x [expr {$sum_x / [llength $run]}]
    set centre_y [expr {$sum_y / [llength $run]}]
    set best ""
    foreach pin $run {
      set distance [expr {abs([lindex $pin 0] - $centre_x) + abs([lindex $pin 1] - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $pin
        set best_distance $distance
      }
    }
    lassign $best x y
    set leaf_net [enable_buffer scan_enable_leaf_$leaves $scan_enable_leaf_buffer $x $y $trunk_net($feeder)]
    foreach pin $run {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaves
  }
}
puts "scan enable: [llength $sinks] pins on $leaves leaves below [llength $scan_enable_trunk] trunk buffers"
