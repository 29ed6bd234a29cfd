source flow/load.tcl
source flow/settings/$level/scan.tcl

# every flop becomes its scan twin; chains are stitched after placement
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace
source flow/supplies.tcl

# flops left without a scan input
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(df|edf)[a-z]+_[0-9]+$} $master]} {
    lappend plain [$inst getName]
  }
}
set report [open $build/reports/scan.txt w]
puts $report "plain flops [llength $plain]"
foreach name $plain {
  puts $report "  $name"
}
close $report
puts "scan: [llength $plain] flops without scan"

write_db $::env(OUTPUT)
