# The global router sends the tap nets straight across the lanes' blocked
# layers. Those nets are therefore left out of global routing and given
# guides of their own: up the channel beside the lane on met4, across the
# lane on met5, and down beside the lane's centre clock pin, which the
# router reaches by a short met4 stub inside the hole of the lane's
# blockage.
proc tap_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
      lappend nets [[$inst findITerm clk] getNet]
    }
  }
  return $nets
}

proc hold_tap_nets {} {
  foreach net [tap_nets] {
    $net setSpecial
  }
}

# rectangles in dbu around a point, half a gcell or more
proc guide_box {x1 y1 x2 y2 layer} {
  set half 3450
  return [format "%d %d %d %d %s" [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] $layer]
}

proc release_tap_nets {guide_file} {
  if {![llength [tap_nets]]} {
    return
  }
  write_guides $guide_file
  set file [open $guide_file a]
  foreach net [tap_nets] {
    $net clearSpecial
    set driver ""
    set lane_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set lane_pin $iterm
      }
    }
    set driver_box [$driver getBBox]
    set pin_box [$lane_pin getBBox]
    set bx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set by [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set cell [[$driver getInst] getBBox]
    puts $file [$net getName]
    puts $file "("
    foreach layer {li1 met1 met2 met3 met4} {
      puts $file [guide_box [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax] $layer]
    }
    puts $file [guide_box $bx $by $bx $py met4]
    puts $file [guide_box $bx $py $px $py met5]
    puts $file [guide_box $px $py $px $py met5]
    puts $file [guide_box $px $py $px $py met4]
    puts $file ")"
  }
  close $file
  read_guides $guide_file
}
