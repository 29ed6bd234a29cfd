# Last repair of a routed level after its ECO, in rounds, each step a
# session of its own. Each round extracts the slow and fast corners
# (flow/extract.tcl), edits (flow/clock_split_edit.tcl) and routes only the
# changed nets again (flow/reroute.tcl). The first round splits the loads
# of every clock buffer whose loads see more slew at the slow corner than
# the level allows between the buffer and a copy beside it, the next one
# puts delay cells ahead of both so that each group keeps its old clock
# arrival, and the stage ends at the first round that changes nothing,
# with one ECO round (flow/eco.tcl) on that round's parasitics.
#
# In run s12 the top came out of its ECO with clkbuf_2_2_0_clk, a
# clkbuf_16 of the spine's tree in the centre gap, driving 12 leaf buffers,
# clkload1 and three diodes, the farthest 1,000 um east and 1,000 um south
# of it: 1.77 ns of slew at the slow corner at its farthest loads and
# 1,032 fF, against 1.5 ns and 1,017 fF. The tree's repair and the ECO
# leave clock nets alone.
set level $::env(LEVEL)
set build build/$level
source flow/settings/$level/route.tcl
source flow/settings/$level/clock_split.tcl
source flow/reroute.tcl

# a session with its own settings in the environment, taken back after it
proc session {script log settings} {
  set saved {}
  foreach {name value} $settings {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
    }
    set ::env($name) $value
  }
  set failed [catch {openroad_session $script $log} message]
  foreach {name value} $settings {
    if {[dict exists $saved $name]} {
      set ::env($name) [dict get $saved $name]
    } else {
      unset ::env($name)
    }
  }
  if {$failed} {
    error "clock_split: $script failed ($log): $message"
  }
}

lassign [list $::env(INPUT) $::env(OUTPUT)] input output
set record [file rootname $output].record
file delete $record
set current $input
set done 0
for {set round 1} {$round <= $clock_split_rounds} {incr round} {
  set stem [file rootname $output]_$round
  set logs $build/logs/[file tail $stem]
  file delete $stem.odb $stem.changed
  session flow/extract.tcl ${logs}_extract.log [list INPUT $current OUTPUT $stem]
  session flow/clock_split_edit.tcl $logs.log [list INPUT $current OUTPUT $stem.odb \
    SPLIT_SPEF ${stem}_slow.spef SPLIT_ROUND $round SPLIT_RECORD $record VIEW_CORNER slow]
  if {![file exists $stem.odb]} {
    set done 1
    break
  }
  file delete ${stem}_slow.spef ${stem}_fast.spef
  set file [open $stem.changed]
  set changed [string trim [read $file]]
  close $file
  route_sessions $stem.odb ${stem}_routed.odb [file tail $stem] $changed
  file delete $stem.odb $stem.changed
  if {$current ne $input} {
    file delete $current
  }
  set current ${stem}_routed.odb
}
if {!$done} {
  error "clock_split: still changing after $clock_split_rounds rounds"
}

# one ECO round on the last round's parasitics repairs the timing that the
# edits moved
if {$current eq $input} {
  file copy -force $input $output
  # a copy keeps its source's date, which would leave it older than the
  # content hash of its input and have make build it again
  file mtime $output [clock seconds]
} else {
  session flow/eco.tcl ${logs}_eco.log \
    [list INPUT $current OUTPUT $output SPEF $stem ECO_ROUND split ECO_ROUNDS split]
  file delete $current
}
file delete ${stem}_slow.spef ${stem}_fast.spef
