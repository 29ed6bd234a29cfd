# the sram abstract is a run-time copy with antenna gate areas
set macro_lefs [list build/kit/$sram_name.lef build/hsr_lane/hsr_lane.lef]
set macro_libs [dict create]
foreach corner {slow typical fast} {
  dict set macro_libs $corner [list $sram_lib build/hsr_lane/hsr_lane_$corner.lib]
}
set macro_gds [list $sram_root/gds/$sram_name.gds build/hsr_lane/hsr_lane.gds]
