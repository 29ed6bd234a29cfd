# global route capacity, held back on the crowded lower layers so that
# detailed routing has room for pin access; 0.6 and 0.45 on met1 and met2
# overflowed by 394 after the tree and hold buffers
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set congestion_iterations 100

# repair with global route parasitics
set route_setup_margin 0.1
set route_hold_margin 0.1
set route_hold_buffer_percent 8

# Antennas are left to the detailed route. About 800 diodes placed after
# the first global route crowd the pin row and its corners, and no full
# route of the repaired netlist then ends without overflow (516 diodes and
# GRT-0232 from the present clock tree, trial a5).
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 0
set antenna_ratio_margin 30

# detailed route, on a fixed thread count so that runs repeat; each
# antenna round reroutes only the nets of its diodes and their neighbours
set route_threads 8
set antenna_rounds 2

# On the routed wires a 10% margin serves. With 30%, four of the seven nets
# that one round repaired were under the limit, and their diodes went into
# full rows (trial a3).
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
