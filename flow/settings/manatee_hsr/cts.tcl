# H-tree from the clk pin to one tap per lane; each tap sits in the spine
# strip at the mouth of the channel beside its lane and reaches the lane's
# centre pin up the channel on met4 and across the lane on met5
set htree_buffer sky130_fd_sc_hd__clkbuf_16
# The split is two buffers at the top of the trunk, one for each half of
# the strip, which drive the taps directly. One buffer for both halves
# drove 0.35 pF with 0.53 ns of slew at the slow corner, and a second level
# at x 815 and 2,375 only passed that slew on, 1.17 ns for the two stages
# in run s4.
set htree {
  {clk_root 1595 14 clk}
  {clk_trunk 1595 760 clk_root}
  {clk_west 1586 1462 clk_trunk}
  {clk_east 1604 1462 clk_trunk}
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
# (ns). The placement estimate reads the spine's long tree nets slow: in
# run s4 the spine's mean fell from 5.42 ns at this stage to 5.12 ns
# extracted, while the taps stayed at 2.49 and 2.47 ns.
set spine_target_offset 0.25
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

# registers of one clock gate farther apart than this get gates of their
# own before the tree is built (um)
set gate_clone_link 100
