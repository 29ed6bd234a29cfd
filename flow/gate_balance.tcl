# Gated branches of the spine, balanced after the tree builder.
#
# The tree builder evens out gated branches with chains of delay buffers
# ahead of the gates. On the spine it misses by far: in run s1 the means of
# the 190 gated branches spread from 3.8 to 6.3 ns at the slow corner,
# while each branch in itself spread by 0.1 ns at most. Its delay buffers
# are therefore taken out again, and each branch that then arrives early
# gets a chain of delay cells ahead of its gate, until every branch stands
# within the window of the latest one. Ungated registers are delayed by
# leaf net of the tree, the scan lockup latches each on its own.
#
# Needs branch_latencies and clock_gate_of from flow/cts.tcl.

# the tree builder's delay buffers: each one's loads go to its input net
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [[$inst getMaster] getName] in $clock_buffers} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input_net [[$inst findITerm A] getNet]
  set output [$inst findITerm X]
  set output_net [$output getNet]
  $output disconnect
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
estimate_parasitics -placement
puts "gate balance: [llength $delay_buffers] delay buffers of the tree builder taken out"

# Groups that take a delay of their own: a gate with all its registers,
# the ungated registers on one leaf net of the tree, or a macro's or a
# latch's clock pin. Each maps to its
# mean slow-corner latency in seconds.
proc balance_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  set ::group_loads {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm [get_name [$pin port]]]
    if {[[$inst getMaster] isBlock] || [[$clock_pin getMTerm] getName] ne "CLK"} {
      # a macro's clock pin, or a latch's, is a group of its own
      set group [list pin [$inst getName] [[$clock_pin getMTerm] getName]]
      dict lappend times $group [dict get $corners slow]
      continue
    }
    set gate [clock_gate_of $clock_pin]
    if {$gate eq "root"} {
      set group [list leaf [[$clock_pin getNet] getName]]
      dict lappend ::group_loads $group [$clock_pin getInst]
    } else {
      set group [list gate $gate]
    }
    dict lappend times $group [dict get $corners slow]
  }
  return [dict map {group values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

proc group_spread {groups} {
  set values [dict values $groups]
  return [format "%.3f to %.3f ns over %d groups" \
    [expr {[tcl::mathfunc::min {*}$values] * 1e9}] [expr {[tcl::mathfunc::max {*}$values] * 1e9}] \
    [llength $values]]
}

# One delay cell ahead of a group: ahead of its gate, or ahead of the leaf
# buffer that clocks the group alone. Ungated registers that share their
# leaf net with other groups get a strong buffer of their own instead,
# since a delay cell would drive them all.
proc delay_group {group cell} {
  lassign $group kind name pin
  set block [ord::get_db_block]
  if {$kind eq "gate"} {
    set inst [$block findInst $name]
    set load [$inst findITerm CLK]
  } elseif {$kind eq "pin"} {
    # a strong buffer, since the pin is held to the clock slew limit
    set load [[$block findInst $name] findITerm $pin]
    set cell $::gate_delay_cells(strong)
  } else {
    set net [$block findNet $name]
    set load ""
    set shared 0
    set registers [dict get $::group_loads $group]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[$driver getMaster] ne "NULL" && [$driver findITerm A] ne "NULL"} {
          set load [$driver findITerm A]
        }
      } elseif {[$iterm getInst] ni $registers} {
        set shared 1
      }
    }
    if {$shared || $load eq ""} {
      set cell $::gate_delay_cells(strong)
      set load ""
    }
  }
  if {$load ne ""} {
    set loads [list $load]
  } else {
    set loads [lmap inst [dict get $::group_loads $group] {$inst findITerm CLK}]
  }
  set net [[lindex $loads 0] getNet]
  set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set x [expr {$x / [llength $loads] / 1000.0}]
  set y [expr {$y / [llength $loads] / 1000.0}]
  set index $::gate_delays
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name gate_delay_$index -net_name gate_delay_net_$index
  incr ::gate_delays
  return [expr {$cell eq $::gate_delay_cells(strong) ? "strong" : ""}]
}

# Each pass gives every group that is early on the latest one of the
# first pass one cell: a coarse one while its gap holds one, else a fine
# one while its gap holds half of one. A cell's delay is taken as the mean
# that such cells added in the passes before.
set gate_delays 0
foreach size {coarse fine strong} {
  dict set cell_delay $size $gate_delay_estimates($size)
}
set target ""
for {set pass 0} {$pass < $gate_balance_passes} {incr pass} {
  set groups [balance_groups]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $groups]]
  }
  set added {}
  dict for {group latency} $groups {
    set gap [expr {($target - $latency) * 1e9}]
    if {$gap < $gate_balance_window} {
      continue
    }
    if {$gap >= [dict get $cell_delay coarse]} {
      set size coarse
    } elseif {$gap >= [dict get $cell_delay fine] / 2.0} {
      set size fine
    } else {
      continue
    }
    if {[delay_group $group $gate_delay_cells($size)] eq "strong"} {
      set size strong
    }
    dict set added $group [list $size $latency]
  }
  puts [format "gate balance: pass %d, %s, target %.3f ns, %d cells added" \
    $pass [group_spread $groups] [expr {$target * 1e9}] [dict size $added]]
  if {![dict size $added]} {
    break
  }
  estimate_parasitics -placement
  set after [balance_groups]
  foreach size {coarse fine strong} {
    set gained 0.0
    set cells 0
    dict for {group entry} $added {
      lassign $entry kind latency
      if {$kind eq $size && [dict exists $after $group]} {
        set gained [expr {$gained + ([dict get $after $group] - $latency) * 1e9}]
        incr cells
      }
    }
    if {$cells} {
      dict set cell_delay $size [expr {$gained / $cells}]
    }
  }
  puts [format "gate balance: cells of %.3f (coarse), %.3f (fine) and %.3f ns (strong)" \
    [dict get $cell_delay coarse] [dict get $cell_delay fine] [dict get $cell_delay strong]]
}
puts "gate balance: $gate_delays delay cells, [group_spread [balance_groups]]"
