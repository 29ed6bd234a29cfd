yosys -import
package require json

set level $::env(LEVEL)
set build build/$level
source flow/settings/kit.tcl
source flow/settings/synth.tcl
source flow/settings/$level/synth.tcl
file mkdir $build/reports

# sources from the design description
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
if {$top ne $level} {
  error "$::env(DESIGN_JSON) describes $top, not $level"
}

# kit cells and macros as black boxes
set slow_lib [dict get $corner_libs slow]
read_liberty -lib $slow_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# elaboration
set slang_args [list --top $top -D SYNTHESIS --compat vcs --ignore-assertions --no-implicit-memories]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
set sources [exec python3 flow/sources.py $::env(DESIGN_JSON) files]
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top

# read_slang puts keep on the register's wire, which opt_merge and opt_dff
# ignore; on the driving cell they leave the copy alone
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# slang passes a black box's local parameters on its instances; drop them
foreach module $blackboxes {
  set text [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\(\S+)} $text]] {
    if {![string match "parameter*" $name]} {
      setparam -unset $name t:$module
    }
  }
}

# generic synthesis
set synth_args [list -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check
opt -purge

# register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flip-flops
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# logic mapping for delay at the slow corner
set abc_script $build/abc.script
set handle [open $abc_script w]
foreach line [split [string trim $abc_commands] "\n"] {
  puts $handle [string trim $line]
}
close $handle
set abc_constr $build/abc.constr
set handle [open $abc_constr w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $abc_script -liberty $slow_lib {*}$dont_use_args -constr $abc_constr -D [expr {round($clock_period_ns * 1000)}]

# clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# reports
tee -o $build/reports/synth_check.txt check
set stat_args [list -liberty $slow_lib]
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::env(OUTPUT)
