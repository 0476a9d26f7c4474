# PLACEMENT GATE
# Run through the flow's "run" target after placement. Stops with an error on
# an unconstrained endpoint, an illegal cell or macro, or a supply net that is
# not in one piece, so that a broken floorplan or constraint set fails early.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set report $::env(REPORTS_DIR)/3_place_checks.rpt
set failures {}

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set setup_text [read $channel]
close $channel
if { [string trim $setup_text] ne "" } {
  lappend failures "constraints: see $report"
}

# CELLS AND MACROS
if { [catch { check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_place_legality.rpt } message] } {
  lappend failures "placement: $message"
}

set die [[ord::get_db_block] getDieArea]
foreach instance [[ord::get_db_block] getInsts] {
  if { ![[$instance getMaster] isBlock] } {
    continue
  }
  set box [$instance getBBox]
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "macro [$instance getName] outside the die"
  }
  if { [$instance getPlacementStatus] ne "FIRM" && [$instance getPlacementStatus] ne "LOCKED" } {
    lappend failures "macro [$instance getName] is [$instance getPlacementStatus], not fixed"
  }
}

# SUPPLIES
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_place_grid_$net.rpt } message] } {
    lappend failures "supply $net: $message"
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "PLACEMENT CHECK FAIL $failure"
  }
  error "placement checks failed"
}
puts "PLACEMENT CHECK PASS"
