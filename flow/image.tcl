read_db $::env(INPUT)
set level $::env(LEVEL)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]

# units by instance name prefix, each with its highlight group (0 green,
# 1 yellow, 2 cyan, 3 magenta, 4 red, 5 dark green, 6 dark magenta, 7 blue);
# the top's met5 straps are cyan, so no top unit takes that group
set units [dict get {
  manatee_hsr {
    {0 {node ports} {u_node_port*}}
    {1 {span input and router} {u_span_in.* u_span_router.*}}
    {3 {run merge} {u_run_merge.*}}
    {7 {APB registers and transfers} {u_apb_regs.* u_status_transfer.* u_control_transfer.* u_control_apply.*
      u_spans_counter.* u_dropped_counter.* u_tiles_counter.*}}
  }
  hsr_lane {
    {0 {span queue} {u_span_queue.*}}
    {1 walker {u_walker.*}}
    {2 clipper {u_clipper.*}}
    {3 {write table} {u_write_table.*}}
    {7 resolver {u_resolver.*}}
    {6 {free list hand} {u_free_hand.*}}
  }
} $level]

# the clock tree takes the cells that drive clock nets
set clock_group 4
lappend units [list $clock_group {clock tree} {}]

# Synthesis keeps the unit prefix on registers and on many nets only, so a
# cell without one takes the unit of its nets' names, and then the unit most
# common among the cells that share its nets.
proc unit_of_name {name} {
  foreach unit $::units {
    lassign $unit group label patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

set group_of {}
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set group ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set group $clock_group
    }
  }
  if {$group eq ""} {
    set group [unit_of_name [$inst getName]]
  }
  if {$group eq ""} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set group [unit_of_name [$net getName]]
        if {$group ne ""} {
          break
        }
      }
    }
  }
  if {$group eq ""} {
    lappend open $inst
  } else {
    dict set group_of $inst $group
  }
}

# neighbours through nets of moderate fanout, a few rounds
for {set round 0} {$round < 8 && [llength $open]} {incr round} {
  set still {}
  set found {}
  foreach inst $open {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $group_of $neighbour] && [dict get $group_of $neighbour] != $clock_group} {
          dict incr votes [dict get $group_of $neighbour]
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend found $inst $best
    } else {
      lappend still $inst
    }
  }
  foreach {inst group} $found {
    dict set group_of $inst $group
  }
  set open $still
}
puts "image: [dict size $group_of] cells coloured, [llength $open] left grey"

# cells and power straps; signal and clock wires, rails, pin shapes, fill,
# decap and taps hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
foreach layer {li1 mcon met1 via} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

dict for {inst group} $group_of {
  gui::highlight_inst [$inst getName] $group
}

# the top's H-tree, or the nets of a lane's tree that feed other tree cells
source flow/settings/$level/cts.tcl
if {[info exists htree]} {
  foreach node $htree {
    lassign $node name x y
    if {[$block findNet ${name}_net] ne "NULL"} {
      gui::highlight_net ${name}_net $clock_group
      gui::add_label $x $y $name center red 14
    }
  }
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $group_of $load] && [dict get $group_of $load] == $clock_group} {
        gui::highlight_net [$net getName] $clock_group
        break
      }
    }
  }
}

# macros by name
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    gui::add_label $x $y [$inst getName] center white 18
  }
}

# legend below the die, in the highlight colours
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #4040ff}
set legend_height [expr {$height * 0.1}]
set x 0.0
foreach unit $units {
  lassign $unit group label
  gui::add_label $x [expr {-$legend_height * 0.4}] $label "left center" [lindex $colours $group] 16
  set x [expr {$x + $width / [llength $units]}]
}
gui::add_label 0 [expr {-$legend_height * 0.85}] "uncoloured: cells that no unit claims; thin lines: power straps in their layer colours" \
  "left center" #c0c0c0 12

set area [list 0 [expr {-$legend_height}] $width $height]
save_image -area $area -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] $::env(OUTPUT)
exit
