source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
set ::env(CLAT_MODE) $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT)
