source flow/load.tcl
source flow/settings/$level/floorplan.tcl

# rows are cut around the macros and their halo before the taps go in
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/supplies.tcl

write_db $::env(OUTPUT)
