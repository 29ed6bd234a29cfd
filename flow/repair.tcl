source flow/load.tcl
source flow/settings/$level/place.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
repair_design -slew_margin 20 -cap_margin 20

# setup with ideal clocks
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# supplies of the cells added above
global_connect

write_db $::env(OUTPUT)
