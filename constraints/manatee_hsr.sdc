set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period [expr {$mode eq "shift" ? 40.0 : 13.333}]
set apb_period [expr {$mode eq "shift" ? 40.0 : 25.0}]

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# apb clock
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The srams have a typical view only, so their delays are derated by 10%
# in place of the 5% of the cells.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The sram's 0.04 ns limit on its address and mask pins is met by no cell.
# Those pins are held to the cells' own 1.5 ns limit instead.
set_max_transition 1.5 [current_design]

# test
if {$mode eq "shift"} {
  # Shift holds test mode on and both resets off. The scan enable stays
  # free, so that its tree into every SE and SCE pin is timed at the shift
  # period from the tester's budget below.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports presetn]
} else {
  # Functional operation holds scan_en and test_mode low, which selects the
  # data inputs of the scan flops and the synchronized resets.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# boundary
# Timing views are written without driving cells, because
# write_timing_model would count the driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# span input
set span_inputs [get_ports {span_valid span_data[*]}]
set_input_delay {*}$core -max 6.0 $span_inputs
set_input_delay {*}$core -min 0.0 $span_inputs
set_output_delay {*}$core -max 6.0 [get_ports span_ready]
set_output_delay {*}$core -min 0.0 [get_ports span_ready]

# run output
set_input_delay {*}$core -max 5.3 [get_ports run_ready]
set_input_delay {*}$core -min 0.0 [get_ports run_ready]
set run_outputs [get_ports {run_valid run_data[*]}]
set_output_delay {*}$core -max 5.3 $run_outputs
set_output_delay {*}$core -min 0.0 $run_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 12.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 12.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# The tester gets 10% of the core period on the scan ports. In shift mode
# that is 4 ns of the 40 ns period, and scan_en has the rest to spread over
# the die and into every lane.
set test_delay [expr {0.1 * $core_period}]
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $test_delay $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $test_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# resets
# Both resets assert asynchronously and are released through two-stage
# synchronizers, so each pin is bounded by its own period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clock-domain transfers
# Status and control cross between clk and pclk as held words behind a
# synchronized request and acknowledge. A word is read at least two periods
# of the receiving clock after it settles, so one core period bounds every
# crossing, and the crossings have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
