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
# No register of the level's clock arrives before the floor or, once
# delayed, after the ceiling (ns, slow corner, midpoint of early and late).
# The lanes' latest register arrived at 5.468 ns in the flat check of run
# s12 before the floor was added, so the 0.8 ns skew target put the floor
# at 4.668 ns; 20 ps are kept as a margin, and the ceiling stays 70 ps
# under that latest register. A new tree at the top or a new lane needs
# the floor derived again from its own flat check.
set clock_split_clock clk
set clock_split_register_floor 4.690
set clock_split_register_ceiling 5.400
# delay cells for the floor, the weakest delay first
set clock_split_floor_cells {
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
}
