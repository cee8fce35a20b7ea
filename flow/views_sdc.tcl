# Boundary constraints of one mode, with the port budgets resolved on the
# routed block

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(BOUNDARY_SDC)
