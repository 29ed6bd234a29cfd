set block [ord::get_db_block]
set htree_master [[ord::get_db] findMaster $htree_buffer]
set clock_net [[$block findBTerm clk] getNet]

# the spine's tree roots, which the tree builder hung on the pin
set spine_roots {}
foreach iterm [$clock_net getITerms] {
  lappend spine_roots [$iterm getInst]
}

# a buffer of its own between the pin and the spine's roots, so that the
# spine's load stays off the trunk
set feed [odb::dbInst_create $block $htree_master $spine_feed_name]
lassign $spine_feed_point x y
$feed setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
$feed setPlacementStatus PLACED
set feed_net [odb::dbNet_create $block ${spine_feed_name}_net]
$feed_net setSigType CLOCK
foreach inst $spine_roots {
  set input [$inst findITerm A]
  $input disconnect
  $input connect $feed_net
}
[$feed findITerm A] connect $clock_net
[$feed findITerm X] connect $feed_net

# trunk, branches and taps, each buffer at its point and on its driver's net
foreach node $htree {
  lassign $node name x y driver lane
  set inst [odb::dbInst_create $block $htree_master $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  if {$driver eq "clk"} {
    [$inst findITerm A] connect $clock_net
  } else {
    [$inst findITerm A] connect [[[$block findInst $driver] findITerm X] getNet]
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  if {$lane ne ""} {
    [[$block findInst $lane] findITerm clk] connect $output
  }
}
puts "htree: [llength $htree] buffers, spine roots [lmap inst $spine_roots {$inst getName}]"
