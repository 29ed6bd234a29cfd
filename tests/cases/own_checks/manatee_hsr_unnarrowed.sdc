create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# a port reference taken without the sign-off helper, which the flat session cannot narrow
proc at_mean_arrival {clock} {
  return [list -clock $clock -reference_pin [get_pins u_lane0/capture_reg/CLK]]
}
set lane [at_mean_arrival clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay {*}$lane 2.0 [get_ports span_valid]
set_output_delay {*}$lane 2.0 [get_ports run_valid]
