source $::env(FLOW_DIR)/macro_clocks.tcl

# TIMING REPAIR BEHIND THE CLOCK TREE
# Port delays count from the mean clock arrival, which exists only once the tree
# is built, so the constraints are read again before repair.
set ::clock_tree_built 1
uplevel #0 [list source $::env(LEVEL_SDC_FILE)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
