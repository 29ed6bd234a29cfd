# The routed level streamed as it stands, without fill, for the own antenna
# check of flow/antenna_gds.tcl.
set ::clock_tree_built 1
source flow/load.tcl
source flow/stream_gds.tcl

set def [file rootname $::env(OUTPUT)].def
write_def $def
stream_gds $def $::env(OUTPUT)
file delete $def
