# Last repair of the routed top (flow/clock_split.tcl). A clock buffer
# whose loads see more slew than this at the slow corner shares them with
# a copy of itself (ns; the ECO's own slew target, sign-off allows 1.5).
set clock_split_slew_limit 1.35
# delay cells that bring a split group back to its old arrival, and the
# longest chain of them
set clock_split_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}
set clock_split_delay_chain 3
# rounds of edit and route: a split, its balance, a round that changes
# nothing, and one more where a split group is still over the limit
set clock_split_rounds 4
