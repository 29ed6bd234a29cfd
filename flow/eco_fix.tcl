# Last repairs on a routed level, after its ECO, in rounds. This session
# loads no design; each step is a session of its own. A round extracts the
# typical corner (flow/extract_typical.tcl) and edits the routed database
# (flow/eco_fix_edit.tcl): clock buffers whose registers see more slew at
# the typical corner than the level allows split their registers with a
# copy, and gate pins over the antenna ratio take a diode beside any pin of
# their net. Only the changed nets are routed again (flow/reroute.tcl), and
# one ECO round (flow/eco.tcl, on slow and fast parasitics from
# flow/extract.tcl) then repairs the timing that the edits moved. The stage
# ends at the first round whose edit changes nothing.
#
# The stage takes what the ECO's rounds leave. In run s11 the lane came out
# of its ECO with one clock buffer, already clkbuf_16, whose 23 registers
# saw 159.8 ps at the typical corner against 150 ps, and one gate pin over
# the antenna ratio on met4 (p0_wdata[55]_reg/D, at the south edge, 307 um
# below its driver) with no free gap within the antenna rounds' 40 um. The
# split alone, with no ECO round after it, left 27 hold paths from the
# split registers up to 0.026 ns short at the fast corner.
set level $::env(LEVEL)
set build build/$level
source flow/settings/$level/route.tcl
source flow/settings/$level/eco_fix.tcl
source flow/reroute.tcl

# a session with its own settings in the environment, which are taken
# back after it (unsetting the whole array would unlink it from the
# process environment)
proc step {script log settings} {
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
    error "eco_fix: $script failed ($log): $message"
  }
}

lassign [list $::env(INPUT) $::env(OUTPUT)] input output
set current $input
set done 0
for {set round 1} {$round <= $eco_fix_rounds} {incr round} {
  set stem [file rootname $output]_$round
  set logs $build/logs/[file tail $stem]
  file delete $stem.odb $stem.changed
  step flow/extract_typical.tcl ${logs}_extract_typical.log \
    [list INPUT $current OUTPUT ${stem}_typical.spef VIEW_CORNER typical]
  step flow/eco_fix_edit.tcl $logs.log \
    [list INPUT $current OUTPUT $stem.odb FIX_SPEF ${stem}_typical.spef ECO_FIX_ROUND $round VIEW_CORNER typical]
  file delete ${stem}_typical.spef
  if {![file exists $stem.odb]} {
    set done 1
    break
  }
  set file [open $stem.changed]
  set changed [string trim [read $file]]
  close $file
  route_sessions $stem.odb ${stem}_routed.odb [file tail $stem] $changed
  file delete $stem.odb $stem.changed
  step flow/extract.tcl ${logs}_extract.log [list INPUT ${stem}_routed.odb OUTPUT $stem]
  step flow/eco.tcl ${logs}_eco.log \
    [list INPUT ${stem}_routed.odb OUTPUT ${stem}_eco.odb SPEF $stem ECO_ROUND fix_$round ECO_ROUNDS fix_$round]
  file delete ${stem}_routed.odb ${stem}_slow.spef ${stem}_fast.spef
  if {$current ne $input} {
    file delete $current
  }
  set current ${stem}_eco.odb
}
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
