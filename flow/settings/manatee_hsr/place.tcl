# over the lanes only met5 is free, which the lane abstracts enforce
set signal_layers met1-met5
set clock_layers met3-met5
set layer_adjustments {met1 0.4 met2 0.3 met3 0.2 met4 0.2 met5 0.2}

set place_density 0.55
set place_args {-timing_driven -routability_driven}

set setup_margin 1.0

# The span input and run output registers stand in the south band above
# their pins: patterns, then x range and lowest row (um). The rows start
# above the clock root, which stands at the clk pin.
set port_register_masters {__(sdf|df|sdl|dl)}
set port_register_groups {
  {{u_span_in.* span_ready_reg} 1330 1585 21.76}
  {{run_data* run_valid_reg u_run_merge.u_beat_gate.*} 1630 1760 21.76}
}

# The scan enable runs from its east-edge pin on two trunks, one along the
# spine strip and one along the south band, with a buffer in each lane's
# column. The strip's trunk feeds the lanes, the strip and the capture rows,
# the south trunk the south band.
set scan_enable_trunk_buffer sky130_fd_sc_hd__buf_16
set scan_enable_leaf_buffer sky130_fd_sc_hd__buf_8
set scan_enable_trunk {
  {scan_enable_root 3150 45 scan_en}
  {scan_enable_east 3140 760 scan_enable_root}
  {scan_enable_north3 2765 1365 scan_enable_east}
  {scan_enable_north2 1985 1365 scan_enable_north3}
  {scan_enable_north1 1205 1365 scan_enable_north2}
  {scan_enable_north0 425 1365 scan_enable_north1}
  {scan_enable_south3 2765 150 scan_enable_root}
  {scan_enable_south2 1985 150 scan_enable_south3}
  {scan_enable_south1 1205 150 scan_enable_south2}
  {scan_enable_south0 425 150 scan_enable_south1}
}
set scan_enable_feeders {north scan_enable_north middle scan_enable_north south scan_enable_south}
set scan_enable_column_edges {815 1595 2375}
set scan_enable_band_edges {297 1100}
set scan_enable_leaf_pins 48

# Nets between the south band's port registers (box, um) and the strip
# (from y 1100) get a repeater at each level of the centre gap between the
# SRAMs: in row B, in the capture rows and in row A.
set port_repeater_buffer sky130_fd_sc_hd__buf_4
set port_repeater_box {1300 10 1800 297}
set port_repeater_far 1100
set port_repeater_gap {1556 1630}
set port_repeater_levels {505 768 1032}

# Registers that drive one SRAM's inputs stand in rows just outside its
# pins: a gap from the macro edge, rows or columns outward, and how far a
# register may sit along the edge from its pin (um).
set macro_register_pattern u_sram_*.u_macro
set macro_register_offset 6
set macro_register_depth 8
set macro_register_column 22
set macro_register_reach 40
# any other driver of a macro input farther than this (um) from the pin
# gets a buffer beside the pin (flow/port_repeaters.tcl)
set macro_input_reach 100
set macro_input_buffer sky130_fd_sc_hd__buf_4
