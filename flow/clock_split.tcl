# Last repair of a routed level after its ECO, in rounds, each step a
# session of its own. A round extracts the slow and fast corners
# (flow/extract.tcl), splits the loads of every clock buffer whose loads see
# more slew at the slow corner than the level allows between the buffer
# and a copy beside it (flow/clock_split_edit.tcl), routes only the changed
# nets again (flow/reroute.tcl) and runs one ECO round (flow/eco.tcl) on
# new parasitics. The stage ends at the first round whose edit changes
# nothing.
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
set current $input
set done 0
for {set round 1} {$round <= $clock_split_rounds} {incr round} {
  set stem [file rootname $output]_$round
  set logs $build/logs/[file tail $stem]
  file delete $stem.odb $stem.changed
  session flow/extract.tcl ${logs}_extract_edit.log [list INPUT $current OUTPUT ${stem}_edit]
  session flow/clock_split_edit.tcl $logs.log \
    [list INPUT $current OUTPUT $stem.odb SPLIT_SPEF ${stem}_edit_slow.spef SPLIT_ROUND $round VIEW_CORNER slow]
  file delete ${stem}_edit_slow.spef ${stem}_edit_fast.spef
  if {![file exists $stem.odb]} {
    set done 1
    break
  }
  set file [open $stem.changed]
  set changed [string trim [read $file]]
  close $file
  route_sessions $stem.odb ${stem}_routed.odb [file tail $stem] $changed
  file delete $stem.odb $stem.changed
  session flow/extract.tcl ${logs}_extract.log [list INPUT ${stem}_routed.odb OUTPUT $stem]
  session flow/eco.tcl ${logs}_eco.log \
    [list INPUT ${stem}_routed.odb OUTPUT ${stem}_eco.odb SPEF $stem ECO_ROUND split_$round ECO_ROUNDS split_$round]
  file delete ${stem}_routed.odb ${stem}_slow.spef ${stem}_fast.spef
  if {$current ne $input} {
    file delete $current
  }
  set current ${stem}_eco.odb
}
if {!$done} {
  error "clock_split: still changing after $clock_split_rounds rounds"
}
if {$current eq $input} {
  file copy -force $input $output
  # a copy keeps its source's date, which would leave it older than the
  # content hash of its input and have make build it again
  file mtime $output [clock seconds]
} else {
  file rename -force $current $output
}
