source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)
