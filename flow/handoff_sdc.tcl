set ::clock_tree_built 1
source flow/load.tcl
read_spef $::env(SPEF)

# the reference pins that the mean clock arrival picked stand by name
write_sdc -no_timestamp $::env(OUTPUT)
