# Last repairs on a routed level, after its ECO, in rounds: each round's
# session (flow/eco_fix_edit.tcl) edits the routed database, and only the
# nets that it changed are routed again (flow/reroute.tcl). Round 1 judges
# clock slew against the typical corner's parasitics in FIX_SPEF. This
# session loads no design.
#
# The stage takes what the ECO's rounds leave. In run s11 the lane came out
# of its ECO with one clock buffer, already clkbuf_16, whose 23 registers
# saw 159.8 ps at the typical corner against 150 ps, and one gate pin over
# the antenna ratio on met4 (p0_wdata[55]_reg/D, at the south edge, 307 um
# below its driver) with no free gap within the antenna rounds' 40 um.
set level $::env(LEVEL)
set build build/$level
source flow/settings/$level/route.tcl
source flow/settings/$level/eco_fix.tcl
source flow/reroute.tcl

lassign [list $::env(INPUT) $::env(OUTPUT)] input output
set current $input
set done 0
for {set round 1} {$round <= $eco_fix_rounds} {incr round} {
  set stem [file rootname $output]_$round
  file delete $stem.odb $stem.changed
  array set ::env [list INPUT $current OUTPUT $stem.odb ECO_FIX_ROUND $round VIEW_CORNER typical]
  openroad_session flow/eco_fix_edit.tcl $build/logs/[file tail $stem].log
  unset ::env(VIEW_CORNER)
  if {![file exists $stem.odb]} {
    set done 1
    break
  }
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
array set ::env [list INPUT $input OUTPUT $output]
if {!$done} {
  error "eco_fix: still changing after $eco_fix_rounds rounds"
}
if {$current eq $input} {
  file copy -force $input $output
  # a copy keeps its source's date, which would leave it older than the
  # content hash of its input and have make build it again
  file mtime $output [clock seconds]
} else {
  file rename -force $current $output
}
