set ::clock_tree_built 1
source flow/load.tcl
source flow/settings/$level/route.tcl
source flow/summary.tcl

# The grid stage draws met1 rails along rows that the tap stage later cuts
# under the macros, and some of them cross an SRAM. Rail pieces over a
# macro are removed here, 2 um clear of its edge.
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set rail_gap 2000
set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set rails {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met1"} {
        lappend rails $box
      }
    }
    foreach box $rails {
      set whole [list [list [$box xMin] [$box xMax]]]
      set pieces $whole
      foreach macro $macro_boxes {
        if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
          continue
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece left right
          if {$right <= [$macro xMin] - $rail_gap || $left >= [$macro xMax] + $rail_gap} {
            lappend kept $piece
            continue
          }
          if {$left < [$macro xMin] - $rail_gap} {
            lappend kept [list $left [expr {[$macro xMin] - $rail_gap}]]
          }
          if {$right > [$macro xMax] + $rail_gap} {
            lappend kept [list [expr {[$macro xMax] + $rail_gap}] $right]
          }
        }
        set pieces $kept
      }
      if {$pieces ne $whole} {
        set layer [$box getTechLayer]
        set bottom [$box yMin]
        set top [$box yMax]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        foreach piece $pieces {
          lassign $piece left right
          odb::dbSBox_create $swire $layer $left $bottom $right $top $type
        }
        incr cut
      }
    }
  }
}
puts "final: $cut met1 rails cut at the macros"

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

# netlist without fill, taps and decap
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  $build/$level.v

# stream with the cells' and macros' own layout
source flow/stream_gds.tcl
stream_gds $def $::env(GDS)

use_kit_cut_resistances
# parasitics at each corner: maximum, nominal and minimum wiring
set rules_root $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max typical nom fast min} {
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules_root/rules.openrcx.sky130A.$rules.calibre
  write_spef $build/${level}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/${level}_$corner.spef
}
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
