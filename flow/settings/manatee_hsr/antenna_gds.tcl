# own antenna check and repair on the streamed layout (flow/antenna_gds.tcl)
set antenna_gds_rounds 3
# ratios are brought this far under the limit
set antenna_gds_margin 0.1
# a net that needs more diodes than this takes a buffer beside its pin
set antenna_gds_diodes_max 2
set antenna_gds_diode_reach 40
# Buffers by input gate area, smallest first, in a gap within this reach
# of the pin (um). The wire left between the buffer and the pin carries
# the buffer's output diffusion, whose bound lets a buf_4 drive some 260 um
# of met4 into a scan flop's D.
set antenna_gds_buffers {
  sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_16
}
set antenna_gds_buffer_reach 100
