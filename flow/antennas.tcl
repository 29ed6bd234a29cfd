# Antenna rounds on the routed level, each on the last round's database.
# The sessions that repair and route load the design; this one does not.
set level $::env(LEVEL)
set build build/$level
source flow/settings/$level/route.tcl
source flow/reroute.tcl

antenna_sessions $::env(INPUT) $::env(OUTPUT)
