source flow/load.tcl
source flow/settings/$level/place.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# One tie cell drove every constant input of its level, the srams' write
# masks across the die among them; each load now gets a tie cell beside it.
set tie_lib [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
foreach port {HI LO} {
  repair_tie_fanout -separation 2 $tie_lib/$tie_cell/$port
}

# planned repeaters and the scan-enable tree, ahead of repair
if {[info exists port_repeater_levels]} {
  source flow/port_repeaters.tcl
}
if {[info exists scan_enable_trunk]} {
  source flow/scan_enable.tcl
}

estimate_parasitics -placement

# Port buffering and slew repair pass over inputs under case analysis,
# which sign-off still holds to the slew limit, so their constants are
# lifted for this stage; the next stage reads the constraints again.
foreach port [get_ports -quiet {test_mode scan_en rst_n presetn}] {
  unset_case_analysis $port
}

# port buffers, then slew, capacitance, fanout and, where a level sets
# max_wire_length, the length of a wire from any driver to its loads
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
set wire_args {}
if {[info exists max_wire_length]} {
  set wire_args [list -max_wire_length $max_wire_length]
}
repair_design -slew_margin 20 -cap_margin 20 {*}$wire_args

# setup with ideal clocks
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# supplies of the cells added above
global_connect

write_db $::env(OUTPUT)
