# The global router keeps the inner clock nets (those that clock no register
# directly) to the clock layers in its first route, but its routes after
# antenna repair and timing repair laid some of them on met1 and met2 where
# the upper layers were crowded: in run s9, clknet_2_2_0_clk had 1,238 um of
# met1 and 1,173 um of met2 guides, and its 13 leaf buffers saw up to
# 2.33 ns of slew at the slow corner. Each run of such a net below the clock
# layers goes two layers up, with the lower layers kept in the gcells of its
# pins and at its ends, before the detailed route.
set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/route.tcl
source flow/guide_lift.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# routing layers below the clock layers
set clock_bottom [[$tech findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
set lower {}
for {set level_number [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]} \
    {$level_number < $clock_bottom} {incr level_number} {
  lappend lower [[$tech findRoutingLayer $level_number] getName]
}

# the global router's own test: a clock net whose loads hold no register
# clock pin
proc register_clock {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::register_clocks $key]} {
    set lib_pins [get_lib_pins -quiet */$key]
    if {![llength $lib_pins]} {
      error "clock_lift: no library pin $key"
    }
    dict set ::register_clocks $key [get_property [lindex $lib_pins 0] is_register_clock]
  }
  return [dict get $::register_clocks $key]
}

set register_clocks {}
proc inner_clock_net {net} {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [register_clock $iterm]} {
      return 0
    }
  }
  return 1
}

proc guide_length {net layers} {
  set length 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in $layers} {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
  }
  return $length
}

set inner 0
set nets 0
set runs 0
set before 0
set after 0
foreach net [$block getNets] {
  if {![inner_clock_net $net]} {
    continue
  }
  incr inner
  set length [guide_length $net $lower]
  set lifted 0
  foreach layer $lower {
    incr lifted [lift_net_guides $net $layer]
  }
  if {$lifted} {
    incr nets
    incr runs $lifted
    incr before $length
    incr after [guide_length $net $lower]
    puts [format "clock_lift: %s, %d runs, %.0f um below %s before, %.0f after" [$net getName] $lifted \
      [expr {$length / 1000.0}] [lindex [split $clock_layers -] 0] \
      [expr {[guide_length $net $lower] / 1000.0}]]
  }
}
puts [format "clock_lift: %d runs of %d of %d inner clock nets lifted off %s, guides there %.0f um before and %.0f after" \
  $runs $nets $inner [join $lower {, }] [expr {$before / 1000.0}] [expr {$after / 1000.0}]]
write_db $::env(OUTPUT)
