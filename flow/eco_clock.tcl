# Clock groups balanced again on the routed top, from extracted parasitics.
#
# The tree stage balances the spine's groups on placement parasitics, which
# misread the routed tree by up to half a nanosecond, and not in one
# direction: in trial x2 the spine's registers spread from 4.80 to 5.36 ns
# at the slow corner after the tree stage and from 4.31 to 5.25 ns once
# routed, the read-data capture registers of the node ports earliest and
# the run merge's buffers latest. The skew target counts every register
# of both levels, so each group whose earliest register stands more than
# eco_clock_window before the latest register of either level gets a delay
# cell ahead of its gate (or a buffer, for ungated registers and macro
# pins), one a round, as long as its latest register stays below that
# latest one. The lanes' registers count as their tap arrival plus the lane's
# own range from its slow view.
#
# Sourced by flow/eco.tcl after the parasitics are loaded; needs the
# procedures of flow/clock_groups.tcl and the tree settings of the level.

source flow/clock_groups.tcl
source flow/settings/$level/cts.tcl

# new cells are numbered after those of the tree stage and earlier rounds
set ::gate_delays 0
foreach inst [$block getInsts] {
  if {[regexp {^gate_delay_(\d+)$} [$inst getName] -> index]} {
    set ::gate_delays [expr {max($::gate_delays, [scan $index %d] + 1)}]
  }
}
foreach size {coarse fine strong} {
  dict set ::cell_delay $size $gate_delay_estimates($size)
}

# the lanes' registers, by tap and view (ns)
proc lane_register_range {} {
  lassign [lane_view_latencies] earliest latest
  set taps [tap_arrivals]
  return [list [expr {[tcl::mathfunc::min {*}$taps] + $earliest}] [expr {[tcl::mathfunc::max {*}$taps] + $latest}]]
}

# each spine flip-flop's slow-corner arrival (ns) and its group, by name
proc register_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm [get_name [$pin port]]]
    if {[[$inst getMaster] isBlock] || [[$clock_pin getMTerm] getName] ne "CLK"} {
      continue
    }
    set gate [clock_gate_of $clock_pin]
    set group [expr {$gate eq "root" ? [list leaf [[$clock_pin getNet] getName]] : [list gate $gate]}]
    dict set arrivals [$inst getName] [list [expr {[dict get $corners slow] * 1e9}] $group]
  }
  return $arrivals
}

# the clock-pin driver of an instance's CLK pin, or NULL
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# The delay cells (gate_delay_*) ahead of a register, nearest first, as
# long as each clocks only registers later than the ceiling and the next
# cell of the chain.
proc private_delay_chain {name arrivals ceiling} {
  set block [ord::get_db_block]
  set chain {}
  set iterm [[$block findInst $name] findITerm CLK]
  set below ""
  while {1} {
    set driver [clock_driver $iterm]
    if {$driver eq "NULL" || ![string match gate_delay_* [$driver getName]]} {
      break
    }
    foreach load [[[$driver findITerm X] getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_name [[$load getInst] getName]
      if {$load_name eq $below} {
        continue
      }
      if {![dict exists $arrivals $load_name] || [lindex [dict get $arrivals $load_name] 0] <= $ceiling} {
        return $chain
      }
    }
    lappend chain $driver
    set below [$driver getName]
    set iterm [$driver findITerm A]
  }
  return $chain
}

# the registers that the named cells clock, through any cells after them
proc registers_behind_cells {names} {
  set block [ord::get_db_block]
  set found {}
  set queue [lmap name $names {$block findInst $name}]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {[[$load getMTerm] getName] eq "CLK"} {
        lappend found [[$load getInst] getName]
      } elseif {[[$load getMTerm] getName] eq "A"} {
        lappend queue [$load getInst]
      }
    }
  }
  return $found
}

# One pass a round: each ECO round measures its own extraction, so the
# second round corrects the first. The cells' delays are the tree stage's
# first estimates. Scan lockup latches are no registers of the skew
# figure and take no part.
balance_groups
set register_arrivals [register_arrivals]
set ranges {}
dict for {group range} $::group_ranges {
  lassign $group kind name pin
  if {$kind eq "pin" && $pin ni {clk0 clk1}} {
    continue
  }
  dict set ranges $group [lmap time $range {expr {$time * 1e9}}]
}
set spine_first [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]
set spine_last [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
lassign [lane_register_range] lane_first lane_last
puts [format "eco clock: spine %.3f to %.3f ns, lanes %.3f to %.3f ns" \
  $spine_first $spine_last $lane_first $lane_last]

# The four lanes are delayed together by a cell ahead of the H-tree's
# root, which the spine's tree does not pass, when their earliest register
# stands outside the window below the spine's latest one and their latest
# stays below it.
set latest [expr {max($spine_last, $lane_last)}]
set lane_delay 0.0
set lane_gap [expr {$latest - $eco_clock_window - $lane_first}]
foreach size {coarse fine} {
  set delay [dict get $::cell_delay $size]
  if {$lane_delay == 0.0 && $lane_gap >= $delay * ($size eq "coarse" ? 1.0 : 0.5)
      && $lane_last + $delay <= $spine_last} {
    set root [[$block findInst [lindex $htree 0 0]] findITerm A]
    lassign [$root getAvgXY] found x y
    insert_buffer -buffer_cell $gate_delay_cells($size) -load_pins [get_pins [lindex $htree 0 0]/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 3.0}]] \
      -buffer_name gate_delay_$::gate_delays -net_name gate_delay_net_$::gate_delays
    incr ::gate_delays
    set lane_delay $delay
    puts [format "eco clock: the lanes %.3f ns early, a %s cell ahead of the H-tree root" $lane_gap $size]
  }
}
set lane_first [expr {$lane_first + $lane_delay}]
set lane_last [expr {$lane_last + $lane_delay}]
if {$lane_first < $latest - $eco_clock_window} {
  puts [format "eco clock: the lanes' earliest registers stay %.3f ns outside the window" \
    [expr {$latest - $eco_clock_window - $lane_first}]]
}

# each spine group outside the window gets a cell ahead of it
set floor [expr {$latest - $eco_clock_window}]
set eco_clock_cells 0
set delayed_groups {}
dict for {group range} $ranges {
  lassign $range first last
  set gap [expr {$floor - $first}]
  set room [expr {$latest - $last}]
  if {$gap <= 0} {
    continue
  }
  set size ""
  if {$gap >= [dict get $::cell_delay coarse] && [dict get $::cell_delay coarse] <= $room} {
    set size coarse
  } elseif {$gap >= [dict get $::cell_delay fine] / 2.0 && [dict get $::cell_delay fine] <= $room} {
    set size fine
  }
  if {$size eq ""} {
    continue
  }
  set added [delay_group $group $gate_delay_cells($size) $gap]
  if {$added ne "skip"} {
    incr eco_clock_cells
    dict set delayed_groups $group [dict get $::cell_delay [expr {$added eq "strong" ? "strong" : $size}]]
  }
}
puts [format "eco clock: floor %.3f ns, %d spine groups delayed" $floor $eco_clock_cells]

# Registers outside the skew window by themselves, in the last round only.
# A group moves as a whole and only while its latest register stays below
# the latest one, so a register far from the rest of its group stays where
# it is: after trial t4's two rounds the spine's registers lay between
# 4.861 and 5.462 ns at the slow corner, and the lanes' between 4.922 and
# 5.538 ns, but u_node_port3.busy_strobe_reg stood at 4.721 ns and two
# run-merge registers at 5.648 ns, behind four delay cells of their own,
# which made 0.927 ns of skew (the record of runs s8 and s9).
set outliers_trimmed 0
set outliers_delayed 0
if {[info exists eco_clock_outlier_window] && [info exists ::env(ECO_ROUND)]
    && $::env(ECO_ROUND) == $::env(ECO_ROUNDS)} {
  set saving [expr {[dict get $::cell_delay coarse] - [dict get $::cell_delay fine]}]
  set trimmed_arrivals $register_arrivals
  # A register later than the lanes' latest by more than the margin, behind
  # a chain of delay cells that clock nothing else, has the chain's first
  # coarse cell made a fine one.
  set ceiling [expr {$lane_last + $eco_clock_late_margin}]
  set chained {}
  dict for {name entry} $register_arrivals {
    lassign $entry arrival group
    if {$arrival <= $ceiling || [dict exists $delayed_groups $group]
        || $arrival - $saving < $latest - $eco_clock_outlier_window} {
      continue
    }
    foreach inst [private_delay_chain $name $register_arrivals $ceiling] {
      if {[[$inst getMaster] getName] eq $gate_delay_cells(coarse) && ![dict exists $chained [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $gate_delay_cells(fine)]
        dict set chained [$inst getName] 1
        incr outliers_trimmed
        break
      }
    }
    if {[dict size $chained]} {
      # every register behind a trimmed cell counts as earlier by the saving
      foreach other [registers_behind_cells [dict keys $chained]] {
        if {[dict exists $trimmed_arrivals $other]} {
          lassign [dict get $register_arrivals $other] time other_group
          dict set trimmed_arrivals $other [list [expr {$time - $saving}] $other_group]
        }
      }
    }
  }
  # the latest register once trimmed, of either level
  set top_latest $lane_last
  dict for {name entry} $trimmed_arrivals {
    set top_latest [expr {max($top_latest, [lindex $entry 0])}]
  }
  # Registers earlier than the window below it, counting the cell that
  # this round put ahead of their group by its estimate, get a delay cell
  # of their own on their clock net. In trial t6 the register at 4.721 ns
  # had its group delayed by one fine cell in each round and stayed the
  # earliest.
  set outlier_floor [expr {$top_latest - $eco_clock_outlier_window}]
  set early_nets {}
  dict for {name entry} $trimmed_arrivals {
    lassign $entry arrival group
    if {[dict exists $delayed_groups $group]} {
      set arrival [expr {$arrival + [dict get $delayed_groups $group]}]
    }
    if {$arrival < $outlier_floor} {
      set iterm [[$block findInst $name] findITerm CLK]
      dict lappend early_nets [[$iterm getNet] getName] [list $iterm $arrival]
    }
  }
  dict for {net_name loads} $early_nets {
    set first [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 1}]]
    set last [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
    set gap [expr {$outlier_floor - $first}]
    set size ""
    foreach candidate {coarse fine} {
      set delay [dict get $::cell_delay $candidate]
      if {$size eq "" && $gap >= $delay * ($candidate eq "coarse" ? 1.0 : 0.5)
          && $last + $delay <= $top_latest} {
        set size $candidate
      }
    }
    if {$size eq ""} {
      continue
    }

    # A delay cell drives few registers. In trial t13 one clkbuf_2 took
    # twelve capture registers of one leaf net, whose clock pins then saw
    # 239 ps of slew at the typical corner against 150.
    set iterms [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} [lmap load $loads {lindex $load 0}]]
    set fanout [dict get $eco_clock_outlier_fanout $size]
    for {set start 0} {$start < [llength $iterms]} {incr start $fanout} {
      buffer_cluster [$block findNet $net_name] [lrange $iterms $start [expr {$start + $fanout - 1}]] \
        $gate_delay_cells($size) gate_delay_$::gate_delays
      incr ::gate_delays
    }
    incr outliers_delayed [llength $loads]
  }
  puts [format "eco clock: latest %.3f ns once trimmed; %d delay cells made fine for registers over %.3f ns,\
    %d registers under %.3f ns delayed" $top_latest $outliers_trimmed $ceiling $outliers_delayed $outlier_floor]
}
if {$eco_clock_cells || $lane_delay > 0.0 || $outliers_trimmed || $outliers_delayed} {
  load_parasitics
}
