# H-tree from the clk pin to one tap per lane; each tap sits in the spine
# strip at the mouth of the channel beside its lane and reaches the lane's
# centre pin up the channel on met4 and across the lane on met5
set htree_buffer sky130_fd_sc_hd__clkbuf_16
set htree {
  {clk_root 1595 14 clk}
  {clk_trunk 1595 760 clk_root}
  {clk_centre 1595 1462 clk_trunk}
  {clk_west 815 1462 clk_centre}
  {clk_east 2375 1462 clk_centre}
  {clk_tap0 806 1480 clk_west u_lane0}
  {clk_tap1 824 1480 clk_west u_lane1}
  {clk_tap2 2366 1480 clk_east u_lane2}
  {clk_tap3 2384 1480 clk_east u_lane3}
}

# The spine's own tree starts at the pin behind a feed buffer, which then
# takes the delay that brings the spine's registers level with the lanes'.
set spine_feed_name clk_spine_feed
set spine_feed_point {1610 14}
set spine_delay_buffer sky130_fd_sc_hd__clkbuf_8
set spine_window 0.1
# The spine's mean is aimed this far from the lanes' mean register arrival
# (ns). Its balanced groups reach 0.35 ns above their mean and routing adds
# 0.1 ns, and insertion is judged on the late arrival with 5% OCV: in run s2
# the latest spine register came to 6.142 ns late against 6.0.
set spine_target_offset -0.1
set spine_delay_limit 24

# tree buffers
set cts_args {}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_16
}
set clock_gates {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}

# The tree builder balances the spine's gated branches with delay buffers
# of its own; a pass after it gained 0.5 ns of spread for 1.3 ns of
# insertion and 473 buffers, so it is left out here.
set balance_buffer sky130_fd_sc_hd__clkbuf_2
set balance_window 0.3
set balance_passes 0

# repair once the clock is propagated
set cts_setup_margin 0.6
set hold_margin 0.1
set hold_buffer_percent 8

# The gated branches are balanced by flow/gate_balance.tcl instead, with
# delay cells ahead of each early gate.
set gate_balance_passes 12
set gate_balance_window 0.1
set gate_delay_cells(coarse) sky130_fd_sc_hd__clkdlybuf4s25_1
set gate_delay_cells(fine) sky130_fd_sc_hd__clkbuf_2
set gate_delay_cells(strong) sky130_fd_sc_hd__clkbuf_8
# first guesses of the cells' delay in ns, before a pass has measured them
set gate_delay_estimates(coarse) 0.45
set gate_delay_estimates(fine) 0.12
set gate_delay_estimates(strong) 0.5
# loads farther than this from their driver in the spine's tree get a
# buffer for each cluster of them, clusters this wide (um)
set clock_leaf_reach 100
set clock_leaf_cluster 50
