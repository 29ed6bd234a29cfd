# own antenna check and repair on the streamed layout (flow/antenna_gds.tcl)
set antenna_gds_rounds 3
# ratios are brought this far under the limit
set antenna_gds_margin 0.1
# a net that needs more diodes than this takes a buffer beside its pin
set antenna_gds_diodes_max 2
set antenna_gds_diode_reach 40
# buffers by input gate area, smallest first, placed this near the pin (um)
set antenna_gds_buffers {
  sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_16
}
set antenna_gds_buffer_reach 30
