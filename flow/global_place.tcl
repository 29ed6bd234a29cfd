source flow/load.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/scan.tcl

# routing resources as the router will see them
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# tie cells beside some cells break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {[info exists port_register_groups]} {
  source flow/port_registers.tcl
}

global_placement -density $place_density {*}$place_args

if {[info exists port_register_groups]} {
  foreach inst $port_register_insts {
    $inst setPlacementStatus PLACED
  }
}

# scan chains stitched by location on the existing test ports
source flow/scan_stitch.tcl

# supplies of the cells added above
global_connect

write_db $::env(OUTPUT)
