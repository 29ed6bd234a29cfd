# One repair round of flow/antenna_gds.tcl, in a session of its own. NAMED
# lists the gate pins over the limit on the streamed layout, a row each in
# NAMED.tsv (net, instance, pin, layer, ratio, limit, and the partial net's
# gate and diffusion areas and the area that the ratio is of, in um2). Each
# net takes diodes beside its worst pin where a few lift every layer's limit
# over its ratio with the margin, else a buffer beside that pin whose input
# gate brings every ratio under its limit. The repaired database, with the
# changed nets stripped of their wires, and the count of changed cells are
# written only where something changed.
set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/route.tcl
source flow/settings/$level/antenna_gds.tcl
source flow/reroute.tcl
source flow/free_diodes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# limits of the technology LEF, layer -> {diffusion ratio ...}
set limits {}
set file [open $tech_lef]
set layer ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {ANTENNADIFF(SIDE)?AREARATIO\s+PWL\s*\((.*)\)\s*;} $line -> side points]} {
    dict set limits $layer [regexp -all -inline {[0-9.eE+-]+} $points]
  }
}
close $file

proc limit_at {layer diffusion} {
  set points [dict get $::limits $layer]
  set last [lindex $points end]
  foreach {d0 r0} [lrange $points 0 end-2] {d1 r1} [lrange $points 2 end] {
    if {$d1 eq ""} {
      break
    }
    if {$diffusion >= $d0 && $diffusion <= $d1} {
      return [expr {$d1 == $d0 ? $r1 : $r0 + ($r1 - $r0) * ($diffusion - $d0) / ($d1 - $d0)}]
    }
  }
  return $last
}

# antenna areas of the cells' and macros' pins, master/pin -> um2
set gate_areas {}
set diffusion_areas {}
foreach lef [concat $cell_lefs $macro_lefs] {
  set file [open $lef]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
      set areas [expr {$kind eq "GATE" ? "gate_areas" : "diffusion_areas"}]
      set sum [expr {[dict exists [set $areas] $macro/$pin] ? [dict get [set $areas] $macro/$pin] : 0.0}]
      dict set $areas $macro/$pin [expr {$sum + $area}]
    }
  }
  close $file
}

# every row of each net, and its worst one, whose pin takes the repair
set worst {}
set rows {}
set file [open $::env(NAMED).tsv]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] net inst pin layer ratio limit gate diffusion basis
  if {$basis eq "" || ![string is double -strict $ratio]} {
    error "antenna_gds_edit: unread row in $::env(NAMED).tsv: $line"
  }
  set excess [expr {$ratio / $limit}]
  dict lappend rows $net [list $layer $ratio $gate $diffusion $basis]
  if {![dict exists $worst $net] || $excess > [lindex [dict get $worst $net] 0]} {
    dict set worst $net [list $excess $inst $pin $layer $ratio $limit $gate $diffusion $basis]
  }
}
close $file

set before [cell_states $block]
global_route -start_incremental
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_area [dict get $diffusion_areas $diode_cell/DIODE]
set ::free_diode_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gaps [row_gaps $block]
set index 0
set diodes 0
set buffers 0
set left {}

# the first free index, as earlier rounds named their cells and nets alike
proc next_index {} {
  while {[$::block findInst antenna_gds_diode_$::index] ne "NULL"
      || [$::block findInst antenna_gds_buffer_$::index] ne "NULL"
      || [$::block findNet antenna_gds_net_$::index] ne "NULL"} {
    incr ::index
  }
  return $::index
}

proc place_cell {master prefix x y reach} {
  set spot [take_gap ::gaps $x $y [$master getWidth] [expr {round($reach * $::dbu)}]]
  if {![llength $spot]} {
    return NULL
  }
  lassign $spot at row orient cost
  set ::distance [expr {$cost / double($::dbu)}]
  set inst [odb::dbInst_create $::block $master ${prefix}_[next_index]]
  if {$inst eq "NULL"} {
    error "antenna_gds_edit: cannot create ${prefix}_$::index"
  }
  $inst setOrient $orient
  $inst setLocation $at $row
  $inst setPlacementStatus PLACED
  return $inst
}

# an object by a name with its brackets escaped or not
proc find_object {method name} {
  foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set found [$::block $method $form]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

dict for {net_name entry} $worst {
  lassign $entry excess inst_name pin_name layer ratio limit gate diffusion basis
  set net [find_object findNet $net_name]
  set inst [find_object findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "antenna_gds_edit: $net_name or $inst_name/$pin_name not in the design"
  }
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
  }
  # diodes, where a few lift every layer of the net over its ratio
  set count 0
  foreach row [dict get $rows $net_name] {
    lassign $row row_layer row_ratio row_gate row_diffusion
    set wanted [expr {$row_ratio * (1.0 + $antenna_gds_margin)}]
    set needed 0
    while {$needed <= $antenna_gds_diodes_max
        && [limit_at $row_layer [expr {$row_diffusion + $needed * $diode_area}]] < $wanted} {
      incr needed
    }
    set count [expr {max($count, $needed)}]
  }
  set buffer ""
  if {$count > $antenna_gds_diodes_max && [$net getSigType] ne "CLOCK" && [$iterm getIoType] eq "INPUT"} {
    set master_pin [[$inst getMaster] getName]/$pin_name
    set own [expr {[dict exists $gate_areas $master_pin] ? [dict get $gate_areas $master_pin] : 0.0}]
    foreach name $antenna_gds_buffers {
      set master [[ord::get_db] findMaster $name]
      set input [dict get $gate_areas $name/A]
      set fits 1
      foreach row [dict get $rows $net_name] {
        lassign $row row_layer row_ratio row_gate row_diffusion row_basis
        if {$row_basis / ($row_gate - $own + $input) * (1.0 + $antenna_gds_margin)
            > [limit_at $row_layer $row_diffusion]} {
          set fits 0
        }
      }
      if {$fits} {
        set buffer $master
        break
      }
    }
    if {$buffer eq ""} {
      set buffer [[ord::get_db] findMaster [lindex $antenna_gds_buffers end]]
    }
  }
  if {$buffer ne ""} {
    set cell [place_cell $buffer antenna_gds_buffer $x $y $antenna_gds_buffer_reach]
    if {$cell ne "NULL"} {
      set load [odb::dbNet_create $block antenna_gds_net_$index]
      incr index
      [$cell findITerm A] connect $net
      $iterm disconnect
      $iterm connect $load
      [$cell findITerm X] connect $load
      incr buffers
      puts [format "antenna_gds_edit: %s %.1f um from %s/%s (net %s, %.0f on %s against %.0f)" \
        [$buffer getName] $::distance $inst_name $pin_name $net_name $ratio $layer $limit]
      continue
    }
  }
  set count [expr {min($count, $antenna_gds_diodes_max)}]
  set placed 0
  for {set n 0} {$n < $count} {incr n} {
    set diode [place_cell $diode_master antenna_gds_diode $x $y $antenna_gds_diode_reach]
    if {$diode eq "NULL"} {
      break
    }
    incr index
    [$diode findITerm DIODE] connect $net
    incr placed
  }
  incr diodes $placed
  puts [format "antenna_gds_edit: %d diodes beside %s/%s (net %s, %.0f on %s against %.0f)%s" $placed \
    $inst_name $pin_name $net_name $ratio $layer $limit [expr {$buffer ne "" ? ", no gap for a buffer" : ""}]]
  foreach row [dict get $rows $net_name] {
    lassign $row row_layer row_ratio row_gate row_diffusion
    if {[limit_at $row_layer [expr {$row_diffusion + $placed * $diode_area}]]
        < $row_ratio * (1.0 + $antenna_gds_margin)} {
      lappend left $inst_name/$pin_name
      break
    }
  }
}
puts "antenna_gds_edit: [dict size $worst] nets, $buffers buffers, $diodes diodes;\
  [llength $left] pins short of the limit after this round[expr {[llength $left] ? ": [join $left {, }]" : ""}]"

if {!$buffers && !$diodes} {
  global_route -end_incremental
  exit 0
}

# only the new cells move in legalization
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set changed [release_changed_nets $block $before 0]
global_route -end_incremental

set file [open [file rootname $::env(OUTPUT)].changed w]
puts $file [llength $changed]
close $file
write_db $::env(OUTPUT)
