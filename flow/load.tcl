set level $::env(LEVEL)
set build build/$level
source flow/settings/kit.tcl
source flow/settings/$level/views.tcl
set_thread_count $::env(THREADS)
file mkdir $build/reports

# corners, or the one that a view is written for
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $corner_libs $corner]
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# netlist or database
if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(INPUT)
  link_design $level
} else {
  read_db $::env(INPUT)
}

read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
