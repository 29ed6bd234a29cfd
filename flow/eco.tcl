set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/route.tcl
if {[file exists flow/settings/$level/eco.tcl]} {
  source flow/settings/$level/eco.tcl
}
source flow/summary.tcl
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Parasitics as sign-off extracts them, from a session of their own, over
# an estimate from placement: nets that the repair below adds or changes
# are estimated again as it goes, where with extraction alone it sized new
# buffers for their pins only. In run s3b the second round put a clkbuf_2
# 280 um up a 1.25 mm net from the south edge, which then drove 285 fF with
# 2.3 ns of slew at the slow corner and left setup 0.68 ns short.
proc load_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)_$corner.spef
  }
}
load_parasitics
write_summary eco_start

# The cells as routed, to find those that repair changes or moves. Every
# edit below falls inside the incremental global route: the nets of cells
# inserted ahead of it got no guides, and 103 outputs of the clock balance's
# delay cells stayed unrouted with the router at 0 violations (trial t3).
source flow/reroute.tcl
set before [cell_states $block]
global_route -start_incremental

# A clock gate that drives a long routed net gets the strongest gate: in
# run s3 a sdlclkp_1 in the lane drove 64 fF with 0.97 ns of slew at the
# slow corner and put its three registers 0.79 ns after the mean arrival.
set clock_gate_slew_limit 0.4
set strongest_gate sky130_fd_sc_hd__sdlclkp_4
set weak_gates {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2}
set gates_upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $weak_gates} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
  if {$slew ne "" && $slew > $clock_gate_slew_limit} {
    $inst swapMaster [[ord::get_db] findMaster $strongest_gate]
    incr gates_upsized
  }
}
puts "eco: $gates_upsized clock gates over $clock_gate_slew_limit ns of slew given $strongest_gate"
# a swapped master leaves the estimate beneath the extraction stale, which
# the resizer refuses (EST-0104): both are loaded again
if {$gates_upsized} {
  load_parasitics
}

# A clock buffer whose registers see more slew than the level allows takes
# the strongest clock buffer, where the level asks. The limit is at the
# slow corner, since the round times only the slow and fast corners. In run
# s9 the lane's clkbuf_4 leaves of 25 registers left 730 clock pins over
# 150 ps at the typical corner, the worst at 395 ps.
if {[info exists eco_clock_sink_slew_limit]} {
  set strongest_clock_buffer sky130_fd_sc_hd__clkbuf_16
  set clock_buffers_upsized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__clkbuf_[1248]$} $master]} {
      continue
    }
    set worst 0.0
    set output [get_pins [$inst getName]/X]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction==input"] {
      if {[get_property $pin is_register_clock]} {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst > $eco_clock_sink_slew_limit} {
      $inst swapMaster [[ord::get_db] findMaster $strongest_clock_buffer]
      incr clock_buffers_upsized
    }
  }
  puts "eco: $clock_buffers_upsized clock buffers with registers over $eco_clock_sink_slew_limit ns of slew given $strongest_clock_buffer"
  if {$clock_buffers_upsized} {
    load_parasitics
  }
}

# clock groups balanced again on the routed tree, where the level asks
if {[info exists eco_clock_window]} {
  source flow/eco_clock.tcl
}

# A buffer whose loads see more slew than the level's limit takes the next
# stronger buffer. The repair below judges a driver by the slew at its own
# pin, which leaves the slew that a long wire adds on the way to its loads:
# in trial x3 it left six nets from buf_4 cells in the spine to the lanes'
# rd_data pins, 880 um away, at 1.51 to 1.56 ns at the slow corner, and 58
# more above 1.35 ns.
if {[info exists eco_load_slew_limit]} {
  set stronger {1 2 2 4 4 8 6 8 8 12 12 16}
  set buffers_upsized 0
  foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__buf_(\d+)$} [[$inst getMaster] getName] -> strength]
        || ![dict exists $stronger $strength]} {
      continue
    }
    set worst 0.0
    set output [get_pins [$inst getName]/X]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $eco_load_slew_limit} {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_[dict get $stronger $strength]]
      incr buffers_upsized
    }
  }
  puts "eco: $buffers_upsized buffers with loads over $eco_load_slew_limit ns of slew given a stronger buffer"
  if {$buffers_upsized} {
    load_parasitics
  }
}

# A macro output whose net holds more capacitance than the pin allows gets
# a buffer beside the pin, which then drives the wire. The repair below
# left u_sram_link2.u_macro/dout0[14] of trial x4 driving 30 fF against
# 28 fF into a buffer that it had placed 61 um away. So does a macro output
# whose loads see more slew than the level's limit, which the repair below
# leaves alone: in run s9 a lane output drove a long net with eleven
# antenna diodes from the global route, and its load read 1.552 ns at the
# slow corner.
if {[info exists eco_macro_output_buffer]} {
  set report $build/reports/eco_capacitance.rpt
  report_check_types -max_capacitance -violators > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set macro_outputs {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && $iterm ni $macro_outputs} {
      lappend macro_outputs $iterm
    }
  }
  if {[info exists eco_load_slew_limit]} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || $iterm in $macro_outputs} {
          continue
        }
        set loads [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction==input"]
        foreach pin $loads {
          set slew [get_property $pin slew_max]
          if {$slew ne "" && $slew > $eco_load_slew_limit} {
            lappend macro_outputs $iterm
            break
          }
        }
      }
    }
  }
  set macro_buffers 0
  set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
  foreach iterm $macro_outputs {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $eco_macro_output_buffer -net [get_nets [[$iterm getNet] getName]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_macro_output_${round}_$macro_buffers -net_name eco_macro_output_net_${round}_$macro_buffers
    incr macro_buffers
  }
  puts "eco: $macro_buffers macro outputs over their capacitance limit or with loads over the slew limit given a buffer beside the pin"
  if {$macro_buffers} {
    load_parasitics
  }
}

# slew and capacitance, then setup and hold, on the routed layout
# A level may bound the wire that one driver takes: at the top, nets from
# the south edge to the spine strip kept 1 mm of wire behind a clkbuf_1
# through routing (4.5 ns of slew at the slow corner).
set eco_design_args {}
if {[info exists eco_max_wire_length]} {
  lappend eco_design_args -max_wire_length $eco_max_wire_length
}
# Slew repair also covers the nets that functional mode holds
# constant, since shift mode times them; the constants return for
# timing repair.
set test_ports [get_ports -quiet {test_mode scan_en}]
foreach port $test_ports {
  unset_case_analysis $port
}
repair_design -slew_margin 10 -cap_margin 10 {*}$eco_design_args
foreach port $test_ports {
  set_case_analysis 0 $port
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
# lane inputs held to the lanes' hold budget, where the level asks
if {[info exists eco_lane_input_min]} {
  source flow/lane_hold.tcl
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2

# only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# nets on changed, moved or new cells lose their wires and are routed again
set changed [release_changed_nets $block $before]
global_route -end_incremental

set stem [file rootname $::env(OUTPUT)]
if {![llength $changed]} {
  set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
  write_summary eco changed_cells 0 router_violations 0 antenna_nets $antennas \
    clock_latency [latency_spread]
  write_db ${stem}_routed.odb
} else {
  write_db ${stem}_repaired.odb
  route_sessions ${stem}_repaired.odb ${stem}_routed.odb eco [llength $changed]
}
antenna_sessions ${stem}_routed.odb $::env(OUTPUT)
file delete ${stem}_repaired.odb ${stem}_routed.odb
