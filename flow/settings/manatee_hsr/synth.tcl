# lanes are hardened apart and srams come from the kit
set blackboxes {hsr_lane}
set macro_libs [list $sram_lib]
