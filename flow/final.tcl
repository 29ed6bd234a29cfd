set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/route.tcl
source flow/summary.tcl

# decap and fill in every free site
filler_placement $fill_cells
check_placement -verbose -report_file $build/reports/final_placement.rpt

# supplies of every cell, fill included
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# router's check with the fill in place
set drc_report $build/reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set report [open $drc_report]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $build/reports/final_antennas.rpt]

write_db $::env(OUTPUT)
set def [file rootname $::env(OUTPUT)].def
write_def $def

# stream with the cells' own layout
set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
exec klayout -zz -r flow/stream.py \
  -rd tech_file=$platform_dir/sky130hd.lyt \
  -rd lef_files=[join [concat $tech_lef $cell_lefs]] \
  -rd def_file=$def -rd cell_gds=$cell_gds \
  -rd top_name=$level -rd gds_file=$::env(GDS) >@ stdout 2>@ stderr

# figures with extracted parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
read_spef $spef
tee -file $build/reports/final_setup.rpt -quiet {
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3
}
tee -file $build/reports/final_hold.rpt -quiet {
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3
}
write_summary final drc_markers $violations antenna_nets $antennas \
  clock_latency [latency_spread]
tee -file $build/reports/final_wire.rpt -quiet {report_wire_length -summary -detailed_route}
