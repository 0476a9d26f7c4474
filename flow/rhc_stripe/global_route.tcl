# BEFORE GLOBAL ROUTING
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/sram_clock_leaves.tcl
source $::env(FLOW_DIR)/input_diodes.tcl
