# FLAT DESIGN OF BOTH LEVELS
# The partition is linked from its own netlist, not its timing view, so that
# paths run through it. Each copy takes the partition's parasitics under its
# instance name.

foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design rhc_top

proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_PARTITION_INSTANCES) {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# Behind a clock tree the constraints count port delays from the mean clock
# arrival, so they need the tree's flag and propagated clocks. Before it, the
# clocks stay ideal.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# The timer keeps the nets it reduced for the constraints' arrival queries,
# which the output loads set afterwards do not reach, so the parasitics are
# read once more.
read_parasitics
