read_db $::env(INPUT)

# Decap and tap cells stay in, since they connect only to the supplies;
# fill cells hold no devices.
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $::env(OUTPUT)
