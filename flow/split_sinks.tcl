# Two groups of sinks by location (two-means from the two sinks farthest
# apart). Each sink is {iterm x y}; returns the two lists.
proc split_by_location {sinks} {
  set far -1
  foreach a $sinks {
    foreach b $sinks {
      set d [expr {hypot([lindex $a 1] - [lindex $b 1], [lindex $a 2] - [lindex $b 2])}]
      if {$d > $far} {
        set far $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups {{} {}}
    foreach sink $sinks {
      lassign $sink iterm x y
      set nearest 0
      set best Inf
      foreach index {0 1} {
        lassign [lindex $centres $index] cx cy
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {$d < $best} {
          set best $d
          set nearest $index
        }
      }
      lset groups $nearest [concat [lindex $groups $nearest] [list $sink]]
    }
    set moved {}
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
      }
      set n [expr {max(1, [llength $group])}]
      lappend moved [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [list $groups $centres]
}
