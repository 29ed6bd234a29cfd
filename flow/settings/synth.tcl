set clock_period_ns 13.333

# abc maps for delay; adders come from the kogge-stone map, not full-adder cells
set abc_commands {
  strash
  dch
  map -B 0.9
  topo
  stime -c
  buffer -c
  upsize -c
  dnsize -c
}
set abc_driver sky130_fd_sc_hd__buf_1
set abc_load_ff 5

set synth_dont_use [concat $dont_use {
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__clkbuf_*
  sky130_fd_sc_hd__clkinv_*
}]
set tie_high [list $tie_cell HI]
set tie_low [list $tie_cell LO]
set pass_buffer [list $buffer_cell A X]
