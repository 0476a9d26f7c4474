# PLACED NETLIST FOR EQUIVALENCE
# The scan outputs carry only the chains, which the RTL ties off, so they are
# taken off a copy in memory before the netlist is written. The database on
# disk keeps them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if { [string match "scan_out*" [$port getName]] } {
    odb::dbBTerm_destroy $port
  }
}

write_verilog $::env(RESULTS_DIR)/3_place.v
