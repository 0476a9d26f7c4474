foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEWS_DATABASE)

# ABSTRACT
if { $::env(VIEWS_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}

# CONSTRAINTS AND PARASITICS
# The port delays count from the mean clock arrival, which needs the tree's flag.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEWS_MODEL)
puts "RESULT done"
