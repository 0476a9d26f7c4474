# PARTITION VIEWS
# Run through the flow's "run" target once for each corner (CORNERS holding
# that corner alone), so that each timing view has only its own corner's
# delays. ABSTRACT_SOURCE names the stage.
source $::env(SCRIPTS_DIR)/load.tcl

# The views are written without the input driving cells, which the timing
# model would otherwise fold into every arc from a port.
set constraints [open $::env(LEVEL_SDC_FILE)]
set views_sdc $::env(RESULTS_DIR)/views.sdc
set views [open $views_sdc w]
foreach line [split [read $constraints] "\n"] {
  if { ![string match "set_driving_cell*" [string trim $line]] } {
    puts $views $line
  }
}
close $constraints
close $views

set stage $::env(ABSTRACT_SOURCE)
if { [string index $stage 0] >= 4 } {
  set ::clock_tree_built 1
}
load_design $stage.odb views.sdc
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if { [string index $stage 0] >= 4 } {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
