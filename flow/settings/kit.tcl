# standard cells
set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
# the run-time copy of the cells' LEF, whose diode has no gate area
# (flow/kit_lef.py); the decap and fill cells have no signal pin
set cell_lefs [list build/kit/sky130_fd_sc_hd.lef $cell_root/lef/sky130_ef_sc_hd.lef]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set site unithd

# sram macro
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set sram_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_lef $sram_root/lef/$sram_name.lef
set sram_lib build/kit/${sram_name}_TT_1p8V_25C.lib

# corners
set corners {slow fast}
set corner_libs [dict create \
  slow $cell_root/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  fast $cell_root/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  typical $cell_root/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]

# cells kept out of synthesis and repair
set dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# special cells
set tie_cell sky130_fd_sc_hd__conb_1
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set buffer_cell sky130_fd_sc_hd__buf_4

# scan
set lockup_cell sky130_fd_sc_hd__dlxtn_1
