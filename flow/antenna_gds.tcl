# Antenna repair on the streamed layout, the last stage before the final
# one, in rounds of sessions of their own. check_antennas judges the routed
# wires with the LEF's pin areas, and sees neither a macro's own wires and
# gates nor a cell's own metal, so it has passed layouts whose GDS was over
# the limit. Each round streams the database (flow/antenna_gds_stream.tcl),
# measures every partial net on the GDS (scripts/gds_antenna), names the
# gate pins over the limit and repairs them (flow/antenna_gds_edit.tcl):
# diodes beside the pin where a few suffice, else a buffer beside it whose
# larger input gate takes the long wire off the pin. Only the changed nets
# are routed again, and one ECO round (flow/eco.tcl) repairs the timing
# after the last repair. What is left over the limit is listed in
# reports/antenna_gds_left.rpt.
set level $::env(LEVEL)
set build build/$level
source flow/settings/kit.tcl
source flow/settings/$level/antenna_gds.tcl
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
    error "antenna_gds: $script failed ($log): $message"
  }
}

# the own check on a database; returns the number of violations, and
# names their gate pins in $stem.named
proc measure {database stem logs} {
  session flow/antenna_gds_stream.tcl ${logs}_stream.log [list INPUT $database OUTPUT $stem.gds]
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set status [catch {exec $python scripts/gds_antenna/gds_antenna.py $stem.gds --top $::level \
    --tech-lef $::tech_lef --json $stem.json --report $stem.txt --threads $::env(THREADS) \
    > ${logs}_check.log 2>@1} message options]
  file delete $stem.gds
  set code [dict get $options -errorcode]
  if {$status && ([lindex $code 0] ne "CHILDSTATUS" || [lindex $code end] != 1)} {
    error "antenna_gds: the check failed on $database (${logs}_check.log): $message"
  }
  package require json
  set file [open $stem.json]
  set count [llength [dict get [json::json2dict [read $file]] violations]]
  close $file
  if {($status != 0) != ($count > 0)} {
    error "antenna_gds: the check's exit status and $stem.json disagree"
  }
  puts "antenna_gds: $count partial nets over the limit on $database"
  if {$count} {
    session scripts/gds_antenna/name_violations.tcl ${logs}_names.log \
      [list ODB $database JSON $stem.json OUTPUT $stem.named]
  }
  return $count
}

proc eco_round {database output stem logs round} {
  session flow/extract.tcl ${logs}_extract.log [list INPUT $database OUTPUT $stem]
  session flow/eco.tcl ${logs}_eco.log \
    [list INPUT $database OUTPUT $output SPEF $stem ECO_ROUND antenna_$round ECO_ROUNDS antenna_$round]
  file delete ${stem}_slow.spef ${stem}_fast.spef
}

# Rounds of repair and route while the layout measures over the limit,
# then the ECO round, whose layout is measured again.
lassign [list $::env(INPUT) $::env(OUTPUT)] input output
set left $build/reports/antenna_gds_left.rpt
file delete $left
set current $input
set stem [file rootname $output]_0
set remaining [measure $current $stem $build/logs/[file tail $stem]]
set edited 0
for {set round 1} {$remaining && $round <= $antenna_gds_rounds} {incr round} {
  set named $stem.named
  set stem [file rootname $output]_$round
  set logs $build/logs/[file tail $stem]
  file delete $stem.odb $stem.changed
  session flow/antenna_gds_edit.tcl $logs.log [list INPUT $current OUTPUT $stem.odb NAMED $named]
  if {![file exists $stem.odb]} {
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
  set edited 1
  set remaining [measure $current $stem $logs]
}
if {$edited} {
  set stem [file rootname $output]_eco
  set logs $build/logs/[file tail $stem]
  eco_round $current $stem.odb $stem $logs final
  file delete $current
  set current $stem.odb
  set remaining [measure $current $stem $logs]
}
if {$remaining} {
  file copy -force $stem.named $left
  puts "antenna_gds: $remaining partial nets left over the limit, listed in $left"
}

if {$current eq $input} {
  file copy -force $input $output
  # a copy keeps its source's date, which would leave it older than the
  # content hash of its input and have make build it again
  file mtime $output [clock seconds]
} else {
  file rename -force $current $output
}
