set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# scan flops by clock port
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [centre $inst] x y
  set root [clock_root [$inst findITerm CLK]]
  dict lappend domains $root [list $inst $x $y]
}
dict for {root flops} $domains {
  puts "scan: [llength $flops] flops on $root"
}

# serpentine through horizontal strips, from the south or the north
proc serpentine {flops from} {
  if {![llength $flops]} {
    return {}
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_low) * ($y_high - $y_low))}]
  set strip [expr {max(10.0, 1.5 * sqrt($area / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$from eq "south"} {
      set row [expr {int(($y - $y_low) / $strip)}]
    } else {
      set row [expr {int(($y_high - $y) / $strip)}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

# A synchronizer's first stage must not end a segment, since the next
# element would then sample a possibly metastable value in shift.
proc keep_first_stage_inside {insts} {
  set last [expr {[llength $insts] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $insts $index] getName]]} {
      break
    }
  }
  if {$index != $last} {
    set moved [lindex $insts $index]
    set insts [lreplace $insts $index $index]
    lappend insts $moved
  }
  return $insts
}

# split flops into groups of given sizes, west to east
proc split_by_x {flops sizes} {
  set sorted [lsort -real -index 1 $flops]
  set groups {}
  set first 0
  foreach size $sizes {
    lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
    incr first $size
  }
  return $groups
}

# sizes that add up to a total, with the first group shortened by a head
proc group_sizes {total count head} {
  set length [expr {($total + $head + $count - 1) / $count}]
  set sizes [list [expr {max(1, $length - $head)}]]
  set left [expr {$total - [lindex $sizes 0]}]
  for {set index 1} {$index < $count} {incr index} {
    set size [expr {($left + $count - $index - 1) / ($count - $index)}]
    lappend sizes $size
    incr left -$size
  }
  return $sizes
}

proc scan_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# constant drivers left without loads once the ports are reused
proc remove_if_dangling {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  foreach driver $drivers {
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {!$busy} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set lockups 0

# a lockup latch behind a flop, open while that flop's clock is low
proc lockup_after {inst net} {
  set latch [odb::dbInst_create $::block $::lockup_master scan_lockup_$::lockups]
  incr ::lockups
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set out [odb::dbNet_create $::block scan_lockup_net_[expr {$::lockups - 1}]]
  [$latch findITerm Q] connect $out
  return $out
}

# one chain: segments of flops in order, a lockup latch between segments
# of different clocks and after the last one when a block follows
proc stitch {chain segments in_net end_lockup} {
  set net $in_net
  set count 0
  set previous ""
  foreach segment $segments {
    if {![llength $segment]} {
      continue
    }
    if {$previous ne ""} {
      set net [lockup_after $previous $net]
    }
    foreach inst $segment {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $net
      set sce [$inst findITerm SCE]
      $sce disconnect
      $sce connect $::scan_enable
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block scan_q_[string map {/ _ . _} [$inst getName]]]
        [$inst findITerm Q] connect $net
      }
      incr count
      set previous $inst
      lappend ::chain_order($chain) [$inst getName]
    }
  }
  if {$end_lockup && $previous ne ""} {
    set net [lockup_after $previous $net]
  }
  return [list $net $count]
}

# the output port leaves its constant driver for the chain's last net
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  remove_if_dangling $old
}

set report [open $build/reports/scan_chains.txt w]
set flops_total 0
foreach root [dict keys $domains] {
  incr flops_total [llength [dict get $domains $root]]
}

if {$level eq "hsr_lane"} {
  # two chains, west and east halves, each ending at the south edge
  set core_flops [dict get $domains clk]
  set halves [split_by_x $core_flops [group_sizes [llength $core_flops] 2 0]]
  for {set chain 0} {$chain < 2} {incr chain} {
    set order [keep_first_stage_inside [serpentine [lindex $halves $chain] north]]
    set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
    lassign [stitch $chain [list $order] $in_net 0] out_net count
    drive_port scan_out\[$chain\] $out_net
    puts $report "chain $chain flops $count from scan_in\[$chain\] to scan_out\[$chain\]"
  }
} else {
  # eight chains, each a spine segment ahead of one lane chain; the apb
  # clock's flops open chain 0, which starts at the west end
  set core_flops [dict get $domains clk]
  set head [expr {$flops_total - [llength $core_flops]}]
  set bands [split_by_x $core_flops [group_sizes [llength $core_flops] 8 $head]]
  for {set chain 0} {$chain < 8} {incr chain} {
    set lane [$block findInst u_lane[expr {$chain / 2}]]
    set lane_in [$lane findITerm scan_in\[[expr {$chain % 2}]\]]
    set lane_out [$lane findITerm scan_out\[[expr {$chain % 2}]\]]
    set segments {}
    if {$chain == 0} {
      dict for {root flops} $domains {
        if {$root ne "clk"} {
          lappend segments [keep_first_stage_inside [serpentine $flops south]]
        }
      }
    }
    lappend segments [keep_first_stage_inside [serpentine [lindex $bands $chain] south]]

    # the port net moves from the lane's input to the chain's first flop
    set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
    $lane_in disconnect
    lassign [stitch $chain $segments $in_net 1] out_net count
    $lane_in connect $out_net

    set lane_net [$lane_out getNet]
    if {$lane_net eq "NULL"} {
      set lane_net [odb::dbNet_create $block scan_lane_out_$chain]
      $lane_out connect $lane_net
    }
    drive_port scan_out\[$chain\] $lane_net
    puts $report "chain $chain spine flops $count then [$lane getName] scan_in\[[expr {$chain % 2}]\] to scan_out\[$chain\]"
  }
}

# every scan flop is on a chain
set stitched 0
foreach chain [array names chain_order] {
  incr stitched [llength $chain_order($chain)]
}
puts $report "flops $flops_total stitched $stitched lockup latches $lockups"
foreach chain [lsort -integer [array names chain_order]] {
  puts $report "order $chain $chain_order($chain)"
}
close $report
if {$stitched != $flops_total} {
  error "scan: $stitched of $flops_total flops stitched"
}
puts "scan: $stitched flops on chains, $lockups lockup latches"
