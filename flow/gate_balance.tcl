# Gated branches of the spine, balanced after the tree builder.
#
# The tree builder evens out gated branches with chains of delay buffers
# ahead of the gates. On the spine it misses by far: in run s1 the means of
# the 190 gated branches spread from 3.8 to 6.3 ns at the slow corner,
# while each branch in itself spread by 0.1 ns at most. Its delay buffers
# are therefore taken out again, and each branch that then arrives early
# gets a chain of delay cells ahead of its gate, until every branch stands
# within the window of the latest one. Ungated registers are delayed by
# leaf net of the tree, the scan lockup latches and the srams' clock pins
# each on its own.
#
# Needs branch_latencies and clock_gate_of from flow/cts.tcl.

# the port that a clock net is driven from, through buffers and gates
proc clock_source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach name {A CLK} {
      set iterm [$driver findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
}

# the tree builder's delay buffers on clk (pclk keeps its own): each one's
# loads go to its input net
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [[$inst getMaster] getName] in $clock_buffers
      && [clock_source_of [[$inst findITerm A] getNet]] eq "clk"} {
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

# Where a load stands (database units). A macro's clock pin sits on the
# macro's edge, up to 680 um from its origin: in run s4 a buffer placed at
# an sram's origin drove its clk1 pin, 416 um away, with 0.71 ns of slew at
# the slow corner.
proc load_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$iterm getInst] getLocation]
}

# Loads close together, each cluster within the radius of its first load.
proc load_clusters {iterms radius} {
  set clusters {}
  set left $iterms
  while {[llength $left]} {
    lassign [load_point [lindex $left 0]] sx sy
    set cluster {}
    set rest {}
    foreach iterm $left {
      lassign [load_point $iterm] x y
      if {abs($x - $sx) + abs($y - $sy) <= $radius} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend clusters $cluster
    set left $rest
  }
  return $clusters
}

# A buffer driving one cluster of loads, at the cluster's centre or at a
# given point (database units).
proc buffer_cluster {net cluster cell name {point {}}} {
  if {[llength $point]} {
    lassign $point x y
  } else {
    set x 0
    set y 0
    foreach iterm $cluster {
      lassign [load_point $iterm] ix iy
      incr x $ix
      incr y $iy
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
  }
  set pins [lmap iterm $cluster {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name $name -net_name ${name}_net
}

# The tree builder leaves some leaf buffers far from their loads: in one
# trial a clkbuf_16 drove ten registers 480 um away with 0.71 ns of slew at
# the slow corner, against a clock slew limit of 150 ps at typical. On
# every net of the spine's tree below the feed buffer, the clock sinks that
# stand farther than the reach from the driver get a buffer for each
# cluster of them, before the balancing measures the groups.
set reach [expr {round($clock_leaf_reach * 1000)}]
set radius [expr {round($clock_leaf_cluster * 1000)}]
set tree_nets [list [[[$block findInst $spine_feed_name] findITerm X] getNet]]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  # the tree goes on through buffers, delay cells and gates
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ($master in $clock_buffers || $master in $clock_gates
        || [string match *clkdlybuf* $master])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_nets [$output getNet]
        }
      }
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register_clock {iterm} {
  return [expr {![[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"
    && [[[$iterm getInst] getMaster] getName] ni $::clock_gates}]
}

# leaf nets: a clock buffer's net that clocks registers, with its driver's
# place and the gate (or the root) that it hangs from
set leaf_nets {}
foreach net $tree_nets {
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      lassign [$driver getLocation] x y
      lappend leaf_nets [list $net $x $y [clock_gate_of $iterm]]
      break
    }
  }
}

# A far register moves to the nearest leaf net of its own gate (or of the
# root) whose driver stands within the reach. In run s3c the tree builder
# had left one register 1.5 mm from its driver, a clkbuf_16 of the tree's
# second level.
set far_buffers 0
set far_moved 0
foreach net $tree_nets {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  # only clock sinks count: the tree's own nets between its buffers are
  # long by design
  lassign [$driver getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $clock_buffers || [$master getName] in $clock_gates
        || [string match *clkdlybuf* [$master getName]] || [string match *clkinv* [$master getName]]
        || [string match *inv_* [$master getName]]} {
      continue
    }
    lassign [load_point $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
      lappend far $iterm
    }
  }
  set left {}
  foreach iterm $far {
    if {![is_register_clock $iterm]} {
      lappend left $iterm
      continue
    }
    set domain [clock_gate_of $iterm]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance [expr {$reach + 1}]
    foreach leaf $leaf_nets {
      lassign $leaf leaf_net lx ly leaf_domain
      if {$leaf_net eq $net || $leaf_domain ne $domain} {
        continue
      }
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr far_moved
    } else {
      lappend left $iterm
    }
  }
  # The rest get a buffer for each cluster. Within four reaches it stands
  # beside the driver and takes the long wire off the driver's net: placed
  # at the cluster, in run s3b, it left 450 um of wire on a clkbuf_16 whose
  # near registers saw 188 ps of slew at typical, while its own input slew
  # put its cluster 0.35 ns after them. Farther out it stands at the
  # cluster, which a lone buffer could not drive through the wire.
  foreach cluster [load_clusters $left $radius] {
    set point [list $dx $dy]
    foreach iterm $cluster {
      lassign [load_point $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > 4 * $reach} {
        set point {}
      }
    }
    buffer_cluster $net $cluster $gate_delay_cells(strong) clock_reach_$far_buffers $point
    incr far_buffers
  }
}
puts "gate balance: $far_moved registers more than $clock_leaf_reach um from their driver moved to a nearer leaf net"
estimate_parasitics -placement
puts "gate balance: $far_buffers buffers for loads more than $clock_leaf_reach um from their driver"

# Groups that take a delay of their own: a gate with all its registers,
# the ungated registers on one leaf net of the tree, or a macro's or a
# latch's clock pin. Each maps to the middle of its slow-corner
# latencies in seconds.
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
  # The srams' clock pins, which the measure above leaves out, count on
  # the edge that launches their read data, the falling one, as the skew
  # figure takes them. The tree's slow edges make the fall up to 0.7 ns
  # earlier than the rise at a pin: balanced by the rise, the srams' falls
  # arrived from 4.38 ns in run s4, against registers from 4.79 ns.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm clk0] eq "NULL"} {
      continue
    }
    foreach name {clk0 clk1} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set vertex [lindex [[get_pins [$inst getName]/$name] vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} {
        set edge rise
      }
      set arrival [::clock_arrival::at_vertex $vertex $edge]
      if {[dict exists $arrival clk slow]} {
        dict lappend times [list pin [$inst getName] $name] [dict get $arrival clk slow]
      }
    }
  }
  # Each group counts by the middle of its range: a register's port skew is
  # its distance from the mean of all, so a group with a spread of its own
  # stands best centred. By their means, in run s3b, one gate's branch put
  # nine registers behind a far-load buffer 0.65 ns after the mean arrival.
  return [dict map {group values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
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
proc delay_group {group cell gap} {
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
      # a strong buffer for each cluster of the group's registers, once the
      # gap holds one
      if {$gap < [dict get $::cell_delay strong] - $::gate_balance_window} {
        return skip
      }
      set clusters [load_clusters [lmap inst $registers {$inst findITerm CLK}] \
        [expr {round($::clock_leaf_cluster * 1000)}]]
      foreach cluster $clusters {
        buffer_cluster $net $cluster $::gate_delay_cells(strong) gate_delay_$::gate_delays
        incr ::gate_delays
      }
      return strong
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
    lassign [load_point $iterm] ix iy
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
# one while its gap holds half of one. A cell's delay is taken as what the
# group's own last cell of that size added, or else as the mean that such
# cells added in the passes before. A fine cell added 0.15 ns on the mean
# but up to 0.3 ns ahead of some gates, and by the mean alone such groups
# ended 0.32 ns after the target in run c1.
set gate_delays 0
foreach size {coarse fine strong} {
  dict set cell_delay $size $gate_delay_estimates($size)
}
set own_delay {}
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
    foreach size {coarse fine} {
      set delay($size) [dict get $cell_delay $size]
      if {[dict exists $own_delay $group $size] && [dict get $own_delay $group $size] > 0.05} {
        set delay($size) [dict get $own_delay $group $size]
      }
    }
    if {$gap >= $delay(coarse)} {
      set size coarse
    } elseif {$gap >= $delay(fine) / 2.0} {
      set size fine
    } else {
      continue
    }
    set kind [delay_group $group $gate_delay_cells($size) $gap]
    if {$kind eq "skip"} {
      continue
    } elseif {$kind eq "strong"} {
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
  dict for {group entry} $added {
    lassign $entry kind latency
    if {[dict exists $after $group]} {
      dict set own_delay $group $kind [expr {([dict get $after $group] - $latency) * 1e9}]
    }
  }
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

# worst clock slew at the spine's sinks, for the log
lassign [::clock_arrival::measure clk] slew_clock slew_pins slew_means
set worst 0.0
set worst_pin ""
dict for {slew_pin slew_corners} $slew_pins {
  set slew [get_property $slew_pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $slew_pin]
  }
}
puts [format "gate balance: worst sink slew %.3f ns at %s (slow corner, placement parasitics)" $worst $worst_pin]
