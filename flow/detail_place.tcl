source flow/load.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring

# supplies of the cells added above
global_connect
check_placement -verbose -report_file_name $build/reports/check_placement.rpt

write_db $::env(OUTPUT)
