# LAYOUT AT ONE CORNER
# One corner's Liberty only, so that each generated clock takes that corner's
# latency, as the forwarded clock check reads it.
set corner $::env(TRIM_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach liberty $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $liberty
}
read_def $::env(TRIM_DEF)

# The constraints choose their reference pins from the clock arrivals, so the
# parasitics are read ahead of them too.
read_spef -corner $corner $::env(TRIM_SPEF)
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# The output loads that the constraints set reach the timer only once the
# parasitics are read after them.
read_spef -corner $corner $::env(TRIM_SPEF)

source $::env(FLOW_DIR)/rhc_top/clock_arrivals.tcl

# ARRIVALS OF EVERY STAGE SETTING
# For each line, the arrival at the reference pin of the port budgets, found
# as the constraints find it, and the port's arrival with each ordered
# choice of masters for the stage's cells. A swap keeps the nets' extracted
# parasitics, so only the cells' own delays and loads change.
set block [ord::get_db_block]
set table [open $::env(TRIM_TABLE) w]
foreach {port_name patterns cells} $::env(TRIM_LINES) {
  set stage [lmap name $cells {$block findInst $name}]
  set found [lmap cell $stage {[$cell getMaster] getName}]
  set reference [lindex [at_mean_arrival core_clk] end]
  puts $table [list reference $port_name [rising_arrival $reference $corner core_clk] [get_full_name $reference]]
  set laid [rising_arrival [get_ports $port_name] $corner $port_name]

  set settings {{}}
  foreach cell $stage {
    set grown {}
    foreach setting $settings {
      foreach name $::env(TRIM_MASTERS) {
        lappend grown [concat $setting $name]
      }
    }
    set settings $grown
  }
  foreach setting $settings {
    foreach cell $stage name $setting {
      $cell swapMaster [[ord::get_db] findMaster $name]
    }
    puts $table [list arrival $port_name $setting [rising_arrival [get_ports $port_name] $corner $port_name]]
  }
  foreach cell $stage name $found {
    $cell swapMaster [[ord::get_db] findMaster $name]
  }
  puts $table [list laid $port_name $found $laid [rising_arrival [get_ports $port_name] $corner $port_name]]
}
close $table
