create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the spine's mean clock arrival, as the block's constraints count them
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay {*}$spine 2.0 [get_ports span_valid]
set_output_delay {*}$spine 2.0 [get_ports run_valid]
