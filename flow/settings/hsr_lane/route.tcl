# global route capacity, held back on the crowded lower layers so that
# detailed routing has room for pin access; 0.6 and 0.45 on met1 and met2
# overflowed by 394 after the tree and hold buffers
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set congestion_iterations 100

# repair with global route parasitics
set route_setup_margin 0.1
set route_hold_margin 0.1
set route_hold_buffer_percent 8

# Antennas. repair_antennas after the first global route legalizes its
# diodes beside the gates by moving their neighbours, and no full route of
# the repaired netlist then ends without overflow (516 diodes and GRT-0232,
# trial a5; 226 diodes at a margin of 0 still left 152 overflows, trial
# g3). Jumpers take no cell, but the lane's met3 wires, which break the
# rule on 107 of 121 nets, have no layer above them in their direction
# (9 jumpers for 158 nets, trial g1). The lane therefore places one diode
# in the nearest gap of the rows beside each gate over the ratio, at most
# antenna_free_diode_reach um from it, on the global route's wires and in
# each round after the detailed route; no placed cell moves, and only the
# diodes' nets are routed again (flow/free_diodes.tcl). On run s7's tree
# that took 167 diodes and left 11 of 144 nets over the ratio on the
# global route's wires, with no overflow (trial g5).
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 0
set antenna_ratio_margin 30
set antenna_diodes_at_global_route 1
set antenna_free_diode_reach 40

# detailed route, on a fixed thread count so that runs repeat; each
# antenna round reroutes only the nets of its diodes
set route_threads 8
set antenna_rounds 2

# the margin of repair_antennas, which the lane's rounds no longer call
# (a 10% margin served on the routed wires, trial a3)
set antenna_round_margin 10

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

# timing repair on the routed layout, against extracted parasitics
set eco_setup_margin 0.05
set eco_hold_margin 0.02

# the repaired netlist is routed again in full, since the incremental
# route after timing repair can end congested
set reroute_after_repair 1
