# global route capacity, held back on the lower layers for pin access
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1 met5 0.1}
set congestion_iterations 100

# repair with global route parasitics
set route_setup_margin 0.1
set route_hold_margin 0.1
set route_hold_buffer_percent 8

# antennas
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30

# detailed route on a fixed thread count, so that runs repeat
set route_threads 8
# Antenna rounds after each route, each only while nets stay over the
# ratio: after two, one net stayed at 424 against 400 (trial t7), which
# sign-off failed.
set antenna_rounds 3
set antenna_round_margin 30
# After the antenna stage and after the ECO, rounds that route the nets
# still over the ratio on met1 again with met1 only at their pins
# (flow/antenna_lift_repair.tcl)
set antenna_lift_rounds 2

# fill after routing, decap first
set fill_cells {
  sky130_fd_sc_hd__decap_12
  sky130_fd_sc_hd__decap_8
  sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}

# the repaired netlist is routed again in full, since the incremental
# route can end congested without a report
set reroute_after_repair 1

# timing repair on the routed layout, against extracted parasitics
set eco_setup_margin 0.05
# The lanes' fast views give the spine-to-lane hold paths about 60 ps more
# than flat timing across both levels does: in run s2 the top met hold by
# +0.037 ns on the views while flat timing missed by 0.022 ns on 16 lane
# inputs. The ECO therefore repairs hold to 0.08 ns.
set eco_hold_margin 0.08
# The ECO also holds each lane input to the lanes' hold budget, 0.3 ns
# after the lane's mean clock arrival (constraints/hsr_lane.sdc), which
# the lane views' own hold checks do not ask for (flow/lane_hold.tcl).
set eco_lane_input_min 0.3
# The ECO's repair takes no bound on the wire behind one driver
# (eco_max_wire_length): at 600 um it found 867 long wires in the routed
# top, inserted 977 buffers and then spent over 28 minutes in one thread
# before its detailed route, so the trial was stopped.

# Clock groups that the routed tree leaves more than this before the
# latest register of either level get a delay cell in each ECO round (ns),
# against a skew target of 0.8 ns.
set eco_clock_window 0.65
# In the last round, single registers: a delay cell of their own for those
# earlier than this window below the latest register, and a fine cell in
# place of a coarse one in a private delay chain for those later than the
# lanes' latest by more than the margin (ns; flow/eco_clock.tcl). The
# round reads the lanes from their views, which put their latest register
# 0.05 ns earlier than flat timing did in trial t6: with a window of 0.72
# the earliest register stood 0.046 ns under the floor, too little for a
# fine cell, and the skew read 0.817 ns.
set eco_clock_outlier_window 0.68
set eco_clock_late_margin 0.05
# registers that one delay cell of that round may clock, by cell: about
# 100 ps of slew at the typical corner with the registers' pins and wires
set eco_clock_outlier_fanout {coarse 2 fine 4}

# buffers whose loads see more slew than this take a stronger buffer in
# each ECO round (ns, at the slow corner), 10% inside the kit's 1.5 ns
set eco_load_slew_limit 1.35

# an SRAM output over its capacitance limit gets this buffer beside the pin
set eco_macro_output_buffer sky130_fd_sc_hd__buf_4
