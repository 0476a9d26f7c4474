# FORWARDED CLOCK TRIM
# The clock tree's hook sizes the lines on placement parasitics, which miss the
# routed lines by 0.17 to 0.5 ns and by up to 0.03 ns from one build to the
# next (run r28). Here, on the routed and filled layout with its own
# extraction, each line's port buffer and last repeater take the sizes that
# bring its lead nearest the interface's at the slow and the fast corner. A
# cell that changes is legalized with every other cell locked, and only its
# nets are routed again.
set block [ord::get_db_block]
source $::env(FLOW_DIR)/rhc_top/clock_arrivals.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set trim_spef $::env(RESULTS_DIR)/lead_trim.spef
write_spef $trim_spef
set ::clock_tree_built 1
uplevel #0 [list source $::env(LEVEL_SDC_FILE)]
set_propagated_clock [all_clocks]
read_spef $trim_spef

proc driver_cell { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set corners {slow fast}
set forwarded_clocks [list \
  core_clk_out [port_registers {shot_out_*}] \
  core_clk_out_west [port_registers {shot_in_*}]]
set changed {}
foreach {port_name registers} $forwarded_clocks {
  set port_buffer [driver_cell [[$block findBTerm $port_name] getNet]]
  set repeater [driver_cell [[$port_buffer findITerm A] getNet]]
  if { $port_buffer eq "" || $repeater eq "" || ![string match "${port_name}_repeater_*" [$repeater getName]] } {
    utl::error FLW 9871 "$port_name is not driven through its line's last repeater and port buffer"
  }
  set means {}
  foreach corner $corners {
    dict set means $corner [lindex [mean_arrival $registers $corner core_clk] 0]
  }
  unset_dont_touch [get_cells [list [$repeater getName] [$port_buffer getName]]]
  set start [list [[$repeater getMaster] getName] [[$port_buffer getMaster] getName]]
  set best ""
  foreach repeater_name $::env(FORWARDED_CLOCK_REPEATERS) {
    $repeater swapMaster [[ord::get_db] findMaster $repeater_name]
    foreach buffer_name $::env(FORWARDED_CLOCK_BUFFERS) {
      $port_buffer swapMaster [[ord::get_db] findMaster $buffer_name]
      set miss 0.0
      set leads {}
      foreach corner $corners {
        set arrival [rising_arrival [get_ports $port_name] $corner $port_name]
        set lead [expr {[dict get $means $corner] - $arrival}]
        lappend leads $lead
        set target [dict get $::env(FORWARDED_CLOCK_LEAD_ROUTED_[string toupper $corner]) $port_name]
        set miss [expr {max($miss, abs($lead - $target))}]
      }
      if { $best eq "" || $miss < [lindex $best 0] } {
        set best [list $miss $repeater_name $buffer_name $leads]
      }
      if { [list $repeater_name $buffer_name] eq $start } {
        set before [list $miss $leads]
      }
    }
  }
  lassign $best miss repeater_name buffer_name leads
  $repeater swapMaster [[ord::get_db] findMaster $repeater_name]
  $port_buffer swapMaster [[ord::get_db] findMaster $buffer_name]
  set_dont_touch [get_cells [list [$repeater getName] [$port_buffer getName]]]
  puts [format "lead trim %s: %s and %s, leads %s ns, largest miss %.3f (was %s and %s, leads %s, miss %.3f)" \
    $port_name $repeater_name $buffer_name [join [lmap value $leads {format %.3f $value}] /] $miss \
    {*}$start [join [lmap value [lindex $before 1] {format %.3f $value}] /] [lindex $before 0]]
  if { [[$repeater getMaster] getName] ne [lindex $start 0] } {
    lappend changed $repeater
  }
  if { [[$port_buffer getMaster] getName] ne [lindex $start 1] } {
    lappend changed $port_buffer
  }
}

# ECO OF THE CHANGED CELLS
if { [llength $changed] > 0 } {
  global_route -start_incremental
  set window [expr {12 * [$block getDbUnitsPerMicron]}]
  foreach cell $changed {
    set box [$cell getBBox]
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isFiller] } {
        continue
      }
      set other [$inst getBBox]
      if { [$other xMax] > [$box xMin] - $window && [$other xMin] < [$box xMax] + $window &&
           [$other yMax] > [$box yMin] - $window && [$other yMin] < [$box yMax] + $window } {
        odb::dbInst_destroy $inst
      }
    }
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $changed $inst] < 0 } {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  set nets {}
  foreach cell $changed {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/lead_trim_drc.rpt -verbose 1
  filler_placement -prefix trim_fill_ $::env(TRIM_FILL_CELLS)
  global_connect
  check_placement
  puts "lead trim: [llength $changed] cells changed, [dict size $nets] nets routed again"
} else {
  puts "lead trim: no cell changed"
}
file delete $trim_spef
