# FORWARDED CLOCK TRIM
# The clock tree's hook sizes the lines on placement parasitics, which miss the
# routed lines by 0.17 to 0.5 ns and by up to 0.03 ns from one build to the
# next (run r28), and the flow's own extraction reads the clock 0.13 ns earlier
# than sign-off does, mostly through lower via resistance (run r29). So the
# routed and filled layout is written out and extracted by sign-off itself, and
# with those parasitics the root delay's size and each line's last repeater and
# port buffer take the sizes that bring the leads nearest the interface's at
# the slow and the fast corner. A cell that changes is legalized with every
# other cell locked, and only its nets are routed again. The result is
# extracted once more and reported.
set block [ord::get_db_block]
source $::env(FLOW_DIR)/rhc_top/clock_arrivals.tcl
set project [file dirname $::env(FLOW_DIR)]

proc signoff_parasitics { folder } {
  file delete -force $folder
  file mkdir $folder
  write_def $folder/rhc_top.def
  set command "cd [file dirname $::env(FLOW_DIR)] && signoff run signoff/rhc_top.toml --only parasitics\
    -D layout=$folder --out $folder/extraction -j 4"
  if { [catch { exec sh -c $command > $folder/extraction.log 2>@1 }] } {
    utl::error FLW 9873 "sign-off's extraction of the trim failed, see $folder/extraction.log"
  }
  foreach {corner name} $::env(TRIM_SIGNOFF_CORNERS) {
    read_spef -corner $corner $folder/extraction/parasitics/$name.spef
  }
}

set ::clock_tree_built 1
uplevel #0 [list source $::env(LEVEL_SDC_FILE)]
set_propagated_clock [all_clocks]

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
  core_clk_out_in [port_registers {shot_in_*}]]

# The root delay's stages, whose size moves both leads alike, and each line's
# last repeater and port buffer.
set chain {}
foreach inst [$block getInsts] {
  if { [string match "core_clk_root_delay_*" [$inst getName]] } {
    lappend chain $inst
  }
}
set lines {}
foreach {port_name registers} $forwarded_clocks {
  set port_buffer [driver_cell [[$block findBTerm $port_name] getNet]]
  set repeater [driver_cell [[$port_buffer findITerm A] getNet]]
  if { $port_buffer eq "" || $repeater eq "" || ![string match "${port_name}_repeater_*" [$repeater getName]] } {
    utl::error FLW 9871 "$port_name is not driven through its line's last repeater and port buffer"
  }
  dict set lines $port_name [list $repeater $port_buffer]
}

# ECO OF THE CHANGED CELLS
proc eco_cells { changed } {
  set block [ord::get_db_block]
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
}


set trimmed [concat $chain {*}[dict values $lines]]
unset_dont_touch [get_cells [lmap cell $trimmed {$cell getName}]]

proc swap { cell master_name } {
  $cell swapMaster [[ord::get_db] findMaster $master_name]
}

# The largest miss of a line's leads at the corners, and the leads.
proc line_miss { port_name registers corners } {
  set miss 0.0
  set leads {}
  foreach corner $corners {
    set mean [lindex [mean_arrival $registers $corner core_clk] 0]
    set lead [expr {$mean - [rising_arrival [get_ports $port_name] $corner $port_name]}]
    lappend leads [format %.3f $lead]
    set target [dict get $::env(FORWARDED_CLOCK_LEAD_ROUTED_[string toupper $corner]) $port_name]
    set miss [expr {max($miss, abs($lead - $target))}]
  }
  return [list $miss $leads]
}

# Each round reads sign-off's extraction of the layout as it stands, since a
# change moves the routes of the changed cells' nets. A size of the root delay
# is judged first by how many lines it leaves more than 0.02 ns off, so that a
# line that cannot meet both corners does not pull the other one off too.
set chain_sizes [expr {[llength $chain] > 0 ? $::env(ROOT_DELAY_SIZES) : [list none]}]
for { set round 1 } { $round <= $::env(TRIM_ROUNDS) } { incr round } {
  signoff_parasitics $::env(RESULTS_DIR)/lead_trim_$round
  set start {}
  foreach cell $trimmed {
    dict set start $cell [[$cell getMaster] getName]
  }
  set best ""
  foreach chain_master $chain_sizes {
    foreach cell $chain {
      swap $cell $chain_master
    }
    set worst 0.0
    set outside 0
    set choice {}
    foreach {port_name registers} $forwarded_clocks {
      lassign [dict get $lines $port_name] repeater port_buffer
      set line_best ""
      foreach repeater_name $::env(FORWARDED_CLOCK_REPEATERS) {
        swap $repeater $repeater_name
        foreach buffer_name $::env(FORWARDED_CLOCK_BUFFERS) {
          swap $port_buffer $buffer_name
          lassign [line_miss $port_name $registers $corners] miss leads
          if { $line_best eq "" || $miss < [lindex $line_best 0] } {
            set line_best [list $miss $repeater_name $buffer_name $leads]
          }
        }
      }
      # A line without repeaters trims its tap, which loads the mux, so the
      # next line is judged with this one's choice in place.
      swap $repeater [lindex $line_best 1]
      swap $port_buffer [lindex $line_best 2]
      dict set choice $port_name [lrange $line_best 1 end]
      set worst [expr {max($worst, [lindex $line_best 0])}]
      incr outside [expr {[lindex $line_best 0] > 0.02}]
    }
    puts [format "lead trim round %d, root delay in %s: %d lines over 0.02 ns, largest miss %.3f ns" \
      $round $chain_master $outside $worst]
    if { $best eq "" || $outside < [lindex $best 0] || ($outside == [lindex $best 0] && $worst < [lindex $best 1]) } {
      set best [list $outside $worst $chain_master $choice]
    }
  }

  lassign $best outside worst chain_master choice
  foreach cell $chain {
    swap $cell $chain_master
  }
  foreach {port_name registers} $forwarded_clocks {
    lassign [dict get $lines $port_name] repeater port_buffer
    lassign [dict get $choice $port_name] repeater_name buffer_name leads
    swap $repeater $repeater_name
    swap $port_buffer $buffer_name
    puts [format "lead trim round %d %s: %s and %s, leads %s ns (slow/fast)" $round $port_name \
      $repeater_name $buffer_name [join $leads /]]
  }
  set changed {}
  foreach cell $trimmed {
    if { [[$cell getMaster] getName] ne [dict get $start $cell] } {
      puts "lead trim round $round: [$cell getName] from [dict get $start $cell] to [[$cell getMaster] getName]"
      lappend changed $cell
    }
  }
  if { [llength $changed] == 0 } {
    puts "lead trim round $round: no cell changed"
    break
  }
  eco_cells $changed
}
set_dont_touch [get_cells [lmap cell $trimmed {$cell getName}]]

# RESULT
# The leads as sign-off's extraction reads the layout that goes on.
signoff_parasitics $::env(RESULTS_DIR)/lead_trim_result
foreach {port_name registers} $forwarded_clocks {
  lassign [line_miss $port_name $registers $corners] miss leads
  puts [format "lead trim result %s: leads %s ns (slow/fast), largest miss %.3f" $port_name [join $leads /] $miss]
}
