set macro_lefs [list $sram_lef build/hsr_lane/hsr_lane.lef]
set macro_libs [dict create]
foreach corner {slow typical fast} {
  dict set macro_libs $corner [list $sram_lib build/hsr_lane/hsr_lane_$corner.lib]
}
