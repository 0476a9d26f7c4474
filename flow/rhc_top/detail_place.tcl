source $::env(FLOW_DIR)/capture_placement.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
