# What check_antennas reads of a macro pin's antenna statements.
#
#   openroad -no_init -no_splash -exit scripts/antenna_probe/probe.tcl
#
# Each input pin of probe.lef takes a 100 um met3 wire. If check_antennas
# reads a pin's partial metal side area, pin A's ratio on met3 exceeds pin
# B's by 1,000 / 0.126; if it reads the LAYER of a pin's gate area, pin Z has
# no gate on met3 and no ratio there. The script prints each pin's side-area
# ratio on met3 and what follows from it, and fails where the report cannot
# be read.
set here [file dirname [file normalize [info script]]]
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $here/probe.lef
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip probe]
$block setDieArea [odb::Rect "" 0 0 400000 400000]
set inst [odb::dbInst_create $block [$db findMaster probe_macro] u1]
$inst setLocation 200000 0
$inst setPlacementStatus FIRM
set met3 [$tech findLayer met3]
foreach {pin y} {A 9500 B 5500 Y 1500 Z 13500} {
  set net [odb::dbNet_create $block net_$pin]
  [$inst findITerm $pin] connect $net
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $met3 ROUTED
  $encoder addPoint 100000 $y
  $encoder addPoint 200500 $y
  $encoder end
}
set report [file join [pwd] antenna_probe.rpt]
check_antennas -verbose -report_file $report
set file [open $report]
set text [read $file]
close $file
file delete $report
set ratios {}
foreach pin {A B Z} {
  if {[regexp "Pin:\\s+u1/$pin \\(probe_macro\\)\\s+Layer: met3.*?Partial area ratio:\\s+\[0-9.\]+.*?Partial area ratio:\\s+(\[0-9.\]+)\\s+Required ratio:\\s+\[0-9.\]+ \\(Side area\\)" $text -> ratio]} {
    dict set ratios $pin $ratio
  } else {
    dict set ratios $pin none
  }
  puts "antenna_probe: pin $pin, met3 side-area ratio [dict get $ratios $pin]"
}
if {[dict get $ratios A] eq "none" || [dict get $ratios B] eq "none"} {
  error "antenna_probe: the report gives no met3 ratio for pin A or B"
}
set read_partial [expr {[dict get $ratios A] - [dict get $ratios B] > 1000}]
set read_layer [expr {[dict get $ratios Z] eq "none"}]
puts "antenna_probe: partial metal side area of a pin [expr {$read_partial ? "read" : "not read"}]"
puts "antenna_probe: LAYER of a pin's gate area [expr {$read_layer ? "read" : "not read"}]"
