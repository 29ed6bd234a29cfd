# a DEF streamed with the cells' and macros' own layout
proc stream_gds {def gds} {
  set cell_gds [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
  if {[info exists ::macro_gds]} {
    lappend cell_gds {*}$::macro_gds
  }
  set lefs [lmap lef [concat $::tech_lef $::cell_lefs $::macro_lefs] {file normalize $lef}]
  exec klayout -zz -r flow/stream.py \
    -rd tech_file=$::platform_dir/sky130hd.lyt -rd lef_files=[join $lefs] \
    -rd def_file=[file normalize $def] -rd cell_gds=[join [lmap file $cell_gds {file normalize $file}]] \
    -rd top_name=$::level -rd gds_file=$gds >@ stdout 2>@ stderr
}
