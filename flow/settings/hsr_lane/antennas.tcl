# A net that would need more diodes than this takes a buffer beside its
# worst pin first (flow/antenna_buffers.tcl); the lane's rounds place one
# diode beside each pin still over its bound (flow/free_diodes.tcl).
set antenna_buffer_diodes_max 1
set antenna_buffer_margin 0.1
set antenna_buffer_reach 100
set antenna_buffer_cells {
  sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_16
}
