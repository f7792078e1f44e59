# port budgets after the tree
# the constraints are read again with the tree built, so that the port delays count from each clock's mean
# arrival at its registers, and timing is repaired against them
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
