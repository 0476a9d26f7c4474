# FORWARDED CLOCK TRIM
# The clock tree's hook sizes the lines on placement parasitics, which miss the
# routed lines by 0.17 to 0.5 ns and by up to 0.03 ns from one build to the
# next (run r28), and the flow's own extraction reads the clock 0.13 ns earlier
# than sign-off does, mostly through lower via resistance (run r29). So the
# routed and filled layout is written out and extracted by sign-off itself, and
# each line's trim stage takes the masters that bring its leads nearest the
# interface's at the slow, typical and fast corner. The stage's masters share
# one footprint, so a change swaps masters in place and routes again only the
# nets between the stage's cells. Every other net keeps its wires, and the
# tap, the long runs, the root delay and the port buffer stay as they are
# (run r41).
set block [ord::get_db_block]
set ::clock_tree_built 1
uplevel #0 [list source $::env(LEVEL_SDC_FILE)]
set_propagated_clock [all_clocks]

proc signoff_parasitics { folder } {
  file delete -force $folder
  file mkdir $folder
  write_def $folder/rhc_top.def
  set command "cd [file dirname $::env(FLOW_DIR)] && signoff run $::env(TRIM_SIGNOFF_CONFIG) --only parasitics\
    -D layout=$folder --out $folder/extraction -j 4"
  if { [catch { exec sh -c $command > $folder/extraction.log 2>@1 }] } {
    utl::error FLW 9873 "sign-off's extraction of the trim failed, see $folder/extraction.log"
  }
}

proc driver_cell { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# TRIM STAGES
# Found from each port back through its buffer, FORWARDED_CLOCK_TRIM_CELLS
# drivers deep. Each cell's slot is the footprint of the widest master from its
# lower left corner; a narrower master leaves the rest of the slot to fill.
set forwarded_clocks {core_clk_out shot_out_* core_clk_out_in shot_in_*}
set trim_masters [concat $::env(FORWARDED_CLOCK_TRIM_BUFFERS) $::env(FORWARDED_CLOCK_TRIM_DELAYS)]
set slot_width [tcl::mathfunc::max {*}[lmap name $trim_masters {[[ord::get_db] findMaster $name] getWidth}]]
set stages {}
set slots {}
foreach {port_name patterns} $forwarded_clocks {
  set cell [driver_cell [[$block findBTerm $port_name] getNet]]
  set stage {}
  for { set k 0 } { $k < $::env(FORWARDED_CLOCK_TRIM_CELLS) } { incr k } {
    set cell [expr {$cell eq "" ? "" : [driver_cell [[$cell findITerm A] getNet]]}]
    if { $cell eq "" || [[$cell getMaster] getName] ni $trim_masters } {
      utl::error FLW 9871 "$port_name is not driven through a trim stage of $::env(FORWARDED_CLOCK_TRIM_CELLS) cells"
    }
    set stage [linsert $stage 0 $cell]
    set box [$cell getBBox]
    dict set slots $cell [list [$box xMin] [$box yMin] [expr {[$box xMin] + $slot_width}] [$box yMax]]
  }
  dict set stages $port_name $stage
}

# LEADS AT EVERY CORNER
# Each corner is read in a session of its own on the written layout and
# sign-off's extraction of that corner, and gives the port's arrival for every
# ordered choice of masters in the stage. The table holds, for each clock, the
# reference pin's arrival and those arrivals at each corner.
proc corner_tables { folder forwarded_clocks stages masters } {
  set lines {}
  foreach {port_name patterns} $forwarded_clocks {
    lappend lines $port_name $patterns [lmap cell [dict get $stages $port_name] {$cell getName}]
  }
  set tables {}
  foreach {corner name} $::env(TRIM_SIGNOFF_CORNERS) {
    set table $folder/$corner.table
    set ::env(TRIM_CORNER) $corner
    set ::env(TRIM_DEF) $folder/rhc_top.def
    set ::env(TRIM_SPEF) $folder/extraction/parasitics/$name.spef
    set ::env(TRIM_TABLE) $table
    set ::env(TRIM_LINES) $lines
    set ::env(TRIM_MASTERS) $masters
    if { [catch { exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                    $::env(FLOW_DIR)/rhc_top/lead_trim_corner.tcl > $folder/$corner.log 2>@1 }] } {
      utl::error FLW 9874 "the trim's $corner session failed, see $folder/$corner.log"
    }
    set stream [open $table]
    foreach row [split [string trim [read $stream]] "\n"] {
      switch [lindex $row 0] {
        reference {
          dict set tables $corner [lindex $row 1] reference [lindex $row 2]
          dict set tables $corner [lindex $row 1] reference_pin [lindex $row 3]
        }
        arrival {
          dict set tables $corner [lindex $row 1] [lindex $row 2] [lindex $row 3]
        }
        laid {
          # The laid masters must read the same before and after the
          # session's swaps, to rounding, or a swap lost the nets' parasitics.
          lassign [lrange $row 3 4] before after
          if { $before eq "" || $after eq "" || abs($before - $after) > 1e-4 } {
            utl::error FLW 9875 "$corner: [lindex $row 1] reads $before ns as laid and $after ns after the swaps"
          }
        }
      }
    }
    close $stream
  }
  return $tables
}

# Leads at every corner with the stage in the given masters, and their
# largest miss of the interface's figures.
proc stage_leads { tables port_name setting } {
  set leads {}
  set miss 0.0
  foreach {corner name} $::env(TRIM_SIGNOFF_CORNERS) {
    set arrival [dict get $tables $corner $port_name $setting]
    if { $arrival eq "" } {
      utl::error FLW 9876 "$port_name carries no rising clock at $corner"
    }
    set lead [expr {[dict get $tables $corner $port_name reference] - $arrival}]
    lappend leads $lead
    set target [dict get $::env(FORWARDED_CLOCK_LEAD_ROUTED_[string toupper $corner]) $port_name]
    set miss [expr {max($miss, abs($lead - $target))}]
  }
  return [list $miss $leads]
}

proc reference_pins { tables port_name } {
  set pins {}
  foreach {corner name} $::env(TRIM_SIGNOFF_CORNERS) {
    lappend pins [dict get $tables $corner $port_name reference_pin]
  }
  return [join $pins /]
}

proc shown { leads } {
  return [join [lmap lead $leads {format %.3f $lead}] /]
}

proc short_names { masters } {
  return [join [lmap name $masters {regsub {^sg13g2_} $name {}}] /]
}

# WIRES OF EVERY NET
# The routing of each signal net as the DEF writes it, to count the nets whose
# wires a round changed.
proc net_wires { def } {
  set stream [open $def]
  set text [read $stream]
  close $stream
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  set wires {}
  foreach chunk [lrange [split [string map [list "\n    - " \x01] [string range $text $start $end]] \x01] 1 end] {
    dict set wires [lindex [split $chunk] 0] $chunk
  }
  return $wires
}

proc changed_wires { before after } {
  set changed {}
  dict for {name wire} $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $wire } {
      lappend changed $name
    }
  }
  return $changed
}

# Nets whose wires come within the margin of a box, from the DEF's routing
# statements, each taken as the box of its points.
proc nets_near { wires boxes margin } {
  set found {}
  dict for {name wire} $wires {
    set routed [string first "ROUTED" $wire]
    if { $routed < 0 } {
      continue
    }
    foreach statement [split [string map [list " NEW " \x01] [string range $wire $routed end]] \x01] {
      set points [regexp -all -inline {\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)} $statement]
      if { [llength $points] == 0 } {
        continue
      }
      lassign [lrange $points 1 2] x0 y0
      set x1 $x0
      set y1 $y0
      if { [llength $points] > 3 && ![string match "*RECT*" $statement] } {
        lassign [lrange $points 4 5] x1 y1
        set x1 [expr {$x1 eq "*" ? $x0 : $x1}]
        set y1 [expr {$y1 eq "*" ? $y0 : $y1}]
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if { min($x0, $x1) <= $bx1 + $margin && max($x0, $x1) >= $bx0 - $margin &&
             min($y0, $y1) <= $by1 + $margin && max($y0, $y1) >= $by0 - $margin } {
          lappend found $name
          break
        }
      }
      if { [lsearch -exact $found $name] >= 0 } {
        break
      }
    }
  }
  return $found
}

# SWAP IN PLACE
# The fill in a changed cell's slot is taken out, the master is swapped at the
# slot's corner, and the cell's nets are routed again. Every other signal net
# is held as special and dont_touch, so the router neither moves its wires nor
# routes it again, but for the nets whose wires pass within 2 um of a changed
# slot: a new master's pins can lie under them, and the router may move them
# there to reach the pins (run r41). Fill goes back into what the narrower
# masters leave.
proc swap_in_place { changes slots wires } {
  set block [ord::get_db_block]
  global_route -start_incremental
  set nets {}
  foreach {cell master_name} $changes {
    lassign [dict get $slots $cell] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { $inst eq $cell || [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1 } {
        continue
      }
      if { ![[$inst getMaster] isFiller] } {
        utl::error FLW 9877 "[$inst getName] stands in the trim slot of [$cell getName]"
      }
      odb::dbInst_destroy $inst
    }
    $cell swapMaster [[ord::get_db] findMaster $master_name]
    $cell setLocation $x0 $y0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  set boxes {}
  foreach {cell master_name} $changes {
    lappend boxes [dict get $slots $cell]
  }
  set free [nets_near $wires $boxes [expr {2 * [$block getDbUnitsPerMicron]}]]
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $nets [$net getName]] || [lsearch -exact $free [$net getName]] >= 0 } {
      continue
    }
    lappend held $net [$net isDoNotTouch]
    $net setDoNotTouch 1
    $net setSpecial
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set router_options {}
  if { [info exists ::env(ECO_FIRST_NETS_OPTION)] && $::env(ECO_FIRST_NETS_OPTION) ne "" } {
    lappend router_options $::env(ECO_FIRST_NETS_OPTION) [dict keys $nets]
  }
  if { [info exists ::env(ECO_DETAILED_ROUTE_TOOL_ARGS)] } {
    lappend router_options {*}$::env(ECO_DETAILED_ROUTE_TOOL_ARGS)
  }
  detailed_route {*}$router_options -output_drc $::env(REPORTS_DIR)/lead_trim_drc.rpt -verbose 1
  foreach {net touch} $held {
    $net clearSpecial
    $net setDoNotTouch $touch
  }
  filler_placement -prefix trim_fill_ $::env(TRIM_FILL_CELLS)
  global_connect
  check_placement
  return [list [dict keys $nets] $free]
}

# ROUNDS
# Each round reads the layout as it stands. Of the settings whose largest miss
# is within 1 ps of the least, the one that changes fewest cells is taken. The
# next round's reading shows whether the leads moved by the swaps alone.
set stage_cells [concat {*}[dict values $stages]]
unset_dont_touch [get_cells [lmap cell $stage_cells {$cell getName}]]
set predicted {}
set wires ""
for { set round 1 } { $round <= $::env(TRIM_ROUNDS) } { incr round } {
  set folder $::env(RESULTS_DIR)/lead_trim_$round
  signoff_parasitics $folder
  set tables [corner_tables $folder $forwarded_clocks $stages $trim_masters]
  set now [net_wires $folder/rhc_top.def]
  if { $wires ne "" } {
    set changed [changed_wires $wires $now]
    puts "lead trim round $round: [llength $changed] nets with changed wires since round [expr {$round - 1}]: [join $changed]"
  }
  set wires $now

  set changes {}
  foreach {port_name patterns} $forwarded_clocks {
    set stage [dict get $stages $port_name]
    set laid [lmap cell $stage {[$cell getMaster] getName}]
    lassign [stage_leads $tables $port_name $laid] laid_miss laid_leads
    set note ""
    if { [dict exists $predicted $port_name] } {
      set moved [lmap lead $laid_leads expected [dict get $predicted $port_name] {expr {$lead - $expected}}]
      set note [format ", %s ns from the last round's prediction" [shown $moved]]
    }
    puts [format "lead trim round %d %s: laid %s, leads %s ns (slow/typical/fast) over %s, largest miss %.3f%s" \
      $round $port_name [short_names $laid] [shown $laid_leads] [reference_pins $tables $port_name] $laid_miss $note]

    set scored {}
    foreach setting [dict keys [dict get $tables slow $port_name]] {
      if { $setting in {reference reference_pin} } {
        continue
      }
      lassign [stage_leads $tables $port_name $setting] miss leads
      set count 0
      foreach name $setting old $laid {
        incr count [expr {$name ne $old}]
      }
      lappend scored [list $miss $count $setting $leads]
    }
    # A laid stage already within FORWARDED_CLOCK_TRIM_KEEP of every lead is
    # kept. Its next route moves a lead by up to 0.027 ns through the nets
    # beside the stage, so a swap for a few picoseconds of prediction can leave
    # the line worse than it was, and two settings then take turns (run r43).
    set least [lindex [lsort -real -index 0 $scored] 0 0]
    if { $laid_miss <= $::env(FORWARDED_CLOCK_TRIM_KEEP) } {
      set least $laid_miss
    }
    set near {}
    foreach item $scored {
      if { [lindex $item 0] <= $least + 0.001 } {
        lappend near $item
      }
    }
    lassign [lindex [lsort -integer -index 1 [lsort -real -index 0 $near]] 0] miss count setting leads
    dict set predicted $port_name $leads
    puts [format "lead trim round %d %s: chosen %s, %d cells changed, leads %s ns, largest miss %.3f" \
      $round $port_name [short_names $setting] $count [shown $leads] $miss]
    foreach cell $stage name $setting old $laid {
      if { $name ne $old } {
        lappend changes $cell $name
      }
    }
  }
  if { [llength $changes] == 0 } {
    puts "lead trim round $round: no cell changed"
    break
  }
  lassign [swap_in_place $changes $slots $now] nets free
  puts "lead trim round $round: [expr {[llength $changes] / 2}] cells swapped in place, [llength $nets] nets routed again: [join $nets]"
  puts "lead trim round $round: [llength $free] nets beside the changed slots left free to the router: [join $free]"
}
set_dont_touch [get_cells [lmap cell $stage_cells {$cell getName}]]

# RESULT
# The leads as sign-off's extraction reads the layout that goes on.
set folder $::env(RESULTS_DIR)/lead_trim_result
signoff_parasitics $folder
set tables [corner_tables $folder $forwarded_clocks $stages $trim_masters]
set changed [changed_wires $wires [net_wires $folder/rhc_top.def]]
puts "lead trim result: [llength $changed] nets with changed wires since the last round's reading: [join $changed]"
foreach {port_name patterns} $forwarded_clocks {
  set laid [lmap cell [dict get $stages $port_name] {[$cell getMaster] getName}]
  lassign [stage_leads $tables $port_name $laid] miss leads
  set moved [lmap lead $leads expected [dict get $predicted $port_name] {expr {$lead - $expected}}]
  puts [format "lead trim result %s: %s, leads %s ns (slow/typical/fast) over %s, largest miss %.3f, %s ns from the last prediction" \
    $port_name [short_names $laid] [shown $leads] [reference_pins $tables $port_name] $miss [shown $moved]]
}
