# tree buffers
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_16
}
set clock_gates {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}

# branch balance after the tree
set balance_buffer sky130_fd_sc_hd__clkbuf_2
set balance_window 0.3
set balance_passes 6

# repair once the clock is propagated; placement parasitics read about
# 0.45 ns kinder than a global route
set cts_setup_margin 0.6
set hold_margin 0.1

# hold buffers stay a small share of the cells, so repair stops at this
# share of the instance count rather than pad every short path
set hold_buffer_percent 8

# no extra tree options
set cts_args {}
