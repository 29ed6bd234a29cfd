set cell_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cell_root/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_root/lef/sky130_fd_sc_hd.lef
read_def $::env(DEF)
write_db $::env(OUTPUT)
