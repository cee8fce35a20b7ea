# Timing repair after the clock tree

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that the tree is there.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
