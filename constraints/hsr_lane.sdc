set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [expr {$mode eq "shift" ? 40.0 : 13.333}]

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test
if {$mode eq "shift"} {
  # Shift holds test mode on and the reset off. The scan enable stays free,
  # so that its tree is timed at the shift period from the spine's budget.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
} else {
  # functional operation holds scan_en and test_mode low
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# boundary
# The lane's timing views are written without driving cells, because
# write_timing_model would count the driver into every arc.
if {![info exists ::lane_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# spine budgets
# Every lane port is registered in the lane and in the spine. The longest
# outside net runs from the centre of the spine strip (x 1595) to the far end
# of lane 0's or lane 3's pin row, about 1.55 mm across and 0.25 mm up. At the
# slow corner that is 1.1 ns of buffered wire, 0.6 ns of clock to output, a
# 1.0 ns selection in the spine, 0.15 ns of setup and up to 0.8 ns of arrival
# spread between the levels, about 3.7 ns with derates. The spine therefore
# gets 6.0 ns each way and the lane keeps 13.333 - 0.4 - 6.0 = 6.93 ns from
# pin to register and from register to pin. For hold the spine changes a lane
# input no earlier than 0.3 ns after the mean clock edge, and the lane holds
# its outputs for 0.3 ns after it, which covers the spine's capture on the
# shortest net under the lane. The same numbers hold for all four lanes,
# because each lane's node port stands in the strip directly below it.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$spine -max 6.0 $inputs
set_input_delay {*}$spine -min 0.3 $inputs
set_output_delay {*}$spine -max 6.0 [all_outputs]
set_output_delay {*}$spine -min -0.3 [all_outputs]
