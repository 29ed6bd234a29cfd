set level $::env(LEVEL)
set build build/$level
source flow/settings/kit.tcl
source flow/settings/$level/views.tcl
set corner $::env(VIEW_CORNER)

# the corner's libraries, the routed level and its parasitics
read_liberty [dict get $corner_libs $corner]
foreach lib [dict get $macro_libs $corner] {
  read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)

# The constraints are read after the parasitics, as sign-off reads them, so
# that the reference pins are the registers nearest the mean arrival with
# the wires in place. They are written with those pins by name.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
write_sdc -no_timestamp $::env(OUTPUT)
