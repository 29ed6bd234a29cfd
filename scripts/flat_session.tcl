proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Run a command with its messages held, so that warnings can be counted.
proc captured {script {echo 1}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$echo} {
    puts -nonewline $text
  }
  if {$status} {
    error $result
  }
  return $text
}

proc warnings {text} {
  return [regexp -all -line {^Warning} $text]
}

# a driver whose net reaches at least one load
proc drives_load {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return 0
  }
  set edges [$vertex out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

set failures 0
source flow/settings/kit.tcl

# corner, mode and inputs
set corner [setting CORNER slow]
if {$corner ni {slow fast}} {
  error "CORNER is $corner, not slow or fast"
}
set ::env(SIGNOFF_MODE) [setting SIGNOFF_MODE func]
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE is $mode, not func or shift"
}
set top_name manatee_hsr
set lane_name hsr_lane
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set cell_lib [dict get $corner_libs $corner]
set sram_lib [setting SRAM_LIB $sram_lib]
set top_netlist [setting TOP_NETLIST build/$top_name/$top_name.v]
set lane_netlist [setting LANE_NETLIST build/$lane_name/$lane_name.v]
set top_spef [setting TOP_SPEF build/$top_name/${top_name}_$corner.spef]
set lane_spef [setting LANE_SPEF build/$lane_name/${lane_name}_$corner.spef]
set sdc [setting SDC constraints/$top_name.sdc]
set report_dir [setting REPORT_DIR build/$top_name/reports]
set missing {}
foreach path [list $cell_lib $sram_lib $top_netlist $lane_netlist $top_spef $lane_spef $sdc] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  error "missing [join $missing {, }]"
}
file mkdir $report_dir
puts "corner $corner, mode $mode"
puts "cells $cell_lib"
puts "netlists $top_netlist, $lane_netlist"
puts "parasitics $top_spef, $lane_spef on [join $lanes {, }]"

# libraries
read_liberty $cell_lib
set cell_libraries [lmap library [get_libs *] {get_name $library}]
read_liberty $sram_lib
set typical_libraries {}
foreach library [get_libs *] {
  if {[get_name $library] ni $cell_libraries} {
    lappend typical_libraries [get_name $library]
  }
}

# both levels linked as one hierarchy
read_verilog $top_netlist
read_verilog $lane_netlist
set text [captured {link_design $top_name} 0]
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $text] {
  set connected 0
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $module" *] {
    incr connected [llength [get_pins -quiet -of_objects $inst]]
  }
  if {$connected} {
    error "$module has no model and $connected connected pins"
  }
  puts "note: $module has no model and no connections, left as a black box"
}
foreach lane $lanes {
  set inst [get_cells -quiet $lane]
  if {$inst eq "" || [get_property $inst ref_name] ne $lane_name || ![get_property $inst is_hierarchical]} {
    error "$lane is not an instance of the $lane_name netlist"
  }
}

# top first, so that each lane's nets join the top's at the lane pins
set text [captured {read_spef $top_spef}]
foreach lane $lanes {
  append text [captured {read_spef -path $lane $lane_spef}]
}
if {[warnings $text]} {
  fail "[warnings $text] warnings while reading the parasitics"
}

# The constraints count the port budgets from the mean clock arrival at the
# spine's registers, with the lanes and the SRAMs left out
# (the integration notes), as sign-off's helper does by leaving out every
# macro. Linked flat, the lanes' registers are no macros, so once the
# constraints have sourced the helper, its register list is narrowed to the
# spine's registers.
proc spine_registers_only {args} {
  if {[info commands ::clock_arrival::latencies] eq "" || [info commands ::clock_arrival::spine_only] ne ""} {
    return
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::spine_only {} {}
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::every_latency $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set cell [[[$pin instance] cell] name]
        if {[lsearch -exact $::lanes [lindex [split $name /] 0]] < 0 && $cell ni $::typical_names} {
          dict set found $clock $pin $corners
        }
      }
    }
    dict for {clock pins} $found {
      dict set ::reference_registers $clock [dict size $pins]
    }
    return $found
  }
}

# constraints as the flow reads them once the tree stands
set ::clock_tree_built 1
set typical_names {}
foreach library $typical_libraries {
  foreach cell [get_lib_cells $library/*] {
    lappend typical_names [get_name $cell]
  }
}
set reference_registers {}
trace add execution source leave spine_registers_only
set text [captured {read_sdc $sdc}]
trace remove execution source leave spine_registers_only
if {[warnings $text]} {
  fail "[warnings $text] warnings while reading $sdc"
}
dict for {clock count} $reference_registers {
  puts "port reference of $clock: mean arrival at $count spine registers, lanes and SRAMs left out"
}
if {[info commands ::at_mean_arrival] ne "" && ![dict size $reference_registers]} {
  fail "$sdc takes a mean clock arrival that was not narrowed to the spine's registers"
}
set_propagated_clock [all_clocks]

# clk and pclk share no period, and their crossings are bounded by
# set_max_delay, so the timer's note on it is dropped
suppress_msg 1010

# The srams have a typical view only, so their cell delays carry 10% in
# place of the 5% of the cells, as sign-off expects.
foreach library $typical_libraries {
  set typical_cells [get_lib_cells $library/*]
  set_timing_derate -early 0.90 -cell_delay $typical_cells
  set_timing_derate -late 1.10 -cell_delay $typical_cells
  foreach cell $typical_cells {
    set count [llength [get_cells -quiet -hierarchical -filter "ref_name == [get_name $cell]" *]]
    if {$count} {
      puts "note: $count instances of [get_name $cell] have a typical view only ($library), cell delays derated by 10% (early 0.90, late 1.10)"
    }
  }
}

# every driven net annotated
set text [captured {report_parasitic_annotation -report_unannotated} 0]
set unannotated {}
set partial {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial $name
    } else {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq "" || [drives_load $pin]} {
        lappend unannotated $name
      }
    }
  }
}
puts "parasitics: [llength $unannotated] driven nets without parasitics, [llength $partial] with loads missing"
if {[llength $unannotated]} {
  fail "[llength $unannotated] driven nets have no parasitics, such as [lrange $unannotated 0 4]"
}
if {[llength $partial]} {
  fail "[llength $partial] nets have loads without parasitics, such as the nets of [lrange $partial 0 4]"
}
