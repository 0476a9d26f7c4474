# NETLIST AND ESTIMATED WIRES
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
# Liberty sets the units in which the layer values below are given.
foreach liberty $::env(LAYOUT_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(LAYOUT_DEF)

# The flow's own layer values, fitted to sign-off's extraction, so that flat
# timing before routing reads the wires as the flow's repair did.
source $::env(LAYER_RC_FILE)

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
puts "RESULT done"
