# BEFORE GLOBAL ROUTING
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/rhc_top/partition_diodes.tcl
