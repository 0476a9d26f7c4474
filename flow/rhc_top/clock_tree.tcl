# ARRIVALS ON THE BUILT TREE
# The tree builder balances the partitions' clock pins against the top's own
# flops by the maximum clock tree path of their timing views, so nothing here
# moves the partitions. The report at the end shows that balance.
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_scene [lindex $::env(CORNERS) 0]

source $::env(FLOW_DIR)/rhc_top/clock_arrivals.tcl

set core_port_registers [port_registers {shot_in_* shot_out_*}]
set output_registers [port_registers {shot_out_*}]
lassign [mean_arrival $core_port_registers $tap_scene core_clk] target
puts [format "port registers of the core clock: %d, mean arrival %.3f ns at %s" \
  [llength $core_port_registers] $target $tap_scene]

# FORWARDED CLOCKS
# Each forwarded clock is tapped at the scan mux output, ahead of the tree, and
# carried to its port by a line of repeaters: north along the spine from the
# mux, then across to the pin. The neighbour's flops then see it one tree of
# its own later, near the mean arrival at our port registers. The flow's
# output buffer of the port ends the line and takes the size that brings the
# lead nearest its target.
set mux_output ""
foreach iterm [[$block findInst $::env(CLOCK_ROOT_INSTANCE)] getITerms] {
  if { [$iterm isOutputSignal] } {
    set mux_output [$iterm getNet]
  }
}

proc row_point { x y } {
  set block [ord::get_db_block]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] || $x > [$box xMax] } {
      continue
    }
    set gap [expr {abs([$box yMin] - $y)}]
    if { $best eq "" || $gap < [lindex $best 0] } {
      set best [list $gap $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  return [list [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin] [$row getOrient]]
}

proc forwarded_clock_line { port_name root_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port_name] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set port_buffer [$iterm getInst]
    }
  }
  if { $port_buffer eq "" || [llength [$port_net getITerms]] != 1 } {
    utl::error FLW 9841 "$port_name is not driven by a buffer of its own"
  }

  set driver ""
  foreach iterm [$root_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  set start [[$driver getInst] getBBox]
  set x0 [$start xCenter]
  set y0 [$start yCenter]
  set end [$port_buffer getBBox]
  set x1 [$end xCenter]
  set y1 [$end yCenter]

  # A small tap buffer beside the mux keeps the load off the tree's root. The
  # repeaters follow one spacing apart, short of the port buffer, and a line
  # shorter than its spacing has none.
  set spacing [expr {round([dict get $::env(FORWARDED_CLOCK_SPACING) $port_name] * $dbu)}]
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {($length - 1) / $spacing}]
  set points [list [list 0 $::env(FORWARDED_CLOCK_TAP)]]
  for { set k 1 } { $k <= $count } { incr k } {
    lappend points [list [expr {$k * $length / ($count + 1)}] $::env(FORWARDED_CLOCK_REPEATER)]
  }
  set input [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  set net $root_net
  set line_nets {}
  set k 0
  foreach point $points {
    lassign $point along master_name
    if { $along <= $rise } {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    # The tap buffers of both lines and the root delay stand beside the mux,
    # and on one spot they made the top's densest power tiles (run r29), so
    # each tap stands apart, toward its own pin.
    if { $k == 0 } {
      set x [expr {$x + round([dict get $::env(FORWARDED_CLOCK_TAP_OFFSET) $port_name] * $dbu)}]
    }
    set name "${port_name}_repeater_$k"
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    lassign [row_point $x $y] px py orient
    $repeater setOrient $orient
    $repeater setLocation $px $py
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "${port_name}_line_$k"]
    [$repeater findITerm X] connect $net
    lappend line_nets [$net getName]
    incr k
  }
  [$port_buffer findITerm A] connect $net
  foreach name $line_nets {
    set_dont_touch [get_nets $name]
  }
  if { $input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0 } {
    odb::dbNet_destroy $input
  }
  return [list $port_buffer $count]
}

# ROOT DELAY
# The core tree hangs behind a chain of up to ROOT_DELAY_STAGES buffers beside
# the mux, and the forwarded clocks are tapped ahead of it. The chain sets the
# top's insertion at the port registers against the lines' fixed delays, so
# that each lead comes from the chain and its line, whatever depth the tree
# took from the partitions' insertion. The chain's length and size and the
# lines' sizes are chosen below, and unused stages are taken out.
set mux [$block findInst $::env(CLOCK_ROOT_INSTANCE)]
set tree_loads {}
foreach iterm [$mux_output getITerms] {
  if { [$iterm isInputSignal] } {
    lappend tree_loads $iterm
  }
}
set dbu [$block getDbUnitsPerMicron]
set mux_box [$mux getBBox]
set root_chain {}
set root_nets [list $mux_output]
for { set k 0 } { $k < $::env(ROOT_DELAY_STAGES) } { incr k } {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(ROOT_DELAY_SIZES) 0]] core_clk_root_delay_$k]
  lassign [row_point [expr {[$mux_box xMax] + round(4.0 * $dbu) * ($k + 1)}] [$mux_box yMin]] px py orient
  $cell setOrient $orient
  $cell setLocation $px $py
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block core_clk_root_$k]
  [$cell findITerm X] connect $net
  lappend root_chain $cell
  lappend root_nets $net
}

# The tree takes its clock after the first count stages of the chain, and the
# stage after those is cut off, so that it loads nothing.
proc tap_tree { count loads nets chain } {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [lindex $nets $count]
  }
  for { set k 0 } { $k < [llength $chain] } { incr k } {
    set input [[lindex $chain $k] findITerm A]
    $input disconnect
    if { $k < $count } {
      $input connect [lindex $nets $k]
    }
  }
}

set forwarded_clocks [list \
  core_clk_out $output_registers \
  core_clk_out_in [port_registers {shot_in_*}]]
set lines {}
foreach {port_name registers} $forwarded_clocks {
  lassign [forwarded_clock_line $port_name $mux_output] port_buffer count
  set repeaters {}
  for { set k 1 } { $k <= $count } { incr k } {
    lappend repeaters [$block findInst "${port_name}_repeater_$k"]
  }
  dict set lines $port_name [list $port_buffer $repeaters $registers]
}

# SIZING
# Each lead is the registers' mean arrival, which the chain moves, less the
# port's arrival, which the line alone sets. Both are read at the slow and the
# fast corner for every size of the chain and of each line, and the sizes with
# the smallest largest miss of the targets at both corners are kept. The
# targets are the interface's leads less the difference between placement
# parasitics and extraction, as measured on a routed layout.
proc swap_cells { cells master_name } {
  foreach cell $cells {
    $cell swapMaster [[ord::get_db] findMaster $master_name]
  }
}

# The mux's load, and so the lines' start, changes with the chain, so every
# line is read again for each length and size of the chain.
set corners [list slow fast]
set best ""
for { set count 0 } { $count <= [llength $root_chain] } { incr count } {
  tap_tree $count $tree_loads $root_nets $root_chain
  foreach chain_master [expr {$count == 0 ? [lrange $::env(ROOT_DELAY_SIZES) 0 0] : $::env(ROOT_DELAY_SIZES)}] {
    swap_cells [lrange $root_chain 0 [expr {$count - 1}]] $chain_master
    estimate_parasitics -placement
    set choice {}
    set worst 0.0
    foreach {port_name registers} $forwarded_clocks {
      set means {}
      foreach corner $corners {
        dict set means $corner [lindex [mean_arrival $registers $corner core_clk] 0]
      }
      lassign [dict get $lines $port_name] port_buffer repeaters
      set line_best ""
      set repeater_names [expr {[llength $repeaters] > 0 ? $::env(FORWARDED_CLOCK_REPEATERS) : $::env(FORWARDED_CLOCK_TAP)}]
      foreach repeater_name $repeater_names {
        swap_cells $repeaters $repeater_name
        foreach master_name $::env(FORWARDED_CLOCK_BUFFERS) {
          $port_buffer swapMaster [[ord::get_db] findMaster $master_name]
          estimate_parasitics -placement
          set miss 0.0
          foreach corner $corners {
            set arrival [rising_arrival [get_ports $port_name] $corner $port_name]
            if { $arrival eq "" } {
              set miss ""
              break
            }
            set target [dict get $::env(FORWARDED_CLOCK_LEAD_[string toupper $corner]) $port_name]
            set miss [expr {max($miss, abs([dict get $means $corner] - $arrival - $target))}]
          }
          if { $miss ne "" && ($line_best eq "" || $miss < [lindex $line_best 0]) } {
            set line_best [list $miss $repeater_name $master_name]
          }
        }
      }
      if { $line_best eq "" } {
        utl::error FLW 9842 "$port_name carries no rising clock"
      }
      dict set choice $port_name [lrange $line_best 1 end]
      set worst [expr {max($worst, [lindex $line_best 0])}]
    }
    if { $best eq "" || $worst < [lindex $best 0] } {
      set best [list $worst [list $count $chain_master] $choice]
    }
  }
}

lassign $best worst chain choice
lassign $chain count chain_master
tap_tree $count $tree_loads $root_nets $root_chain
foreach cell [lrange $root_chain $count end] {
  odb::dbInst_destroy $cell
}
foreach net [lrange $root_nets [expr {$count + 1}] end] {
  odb::dbNet_destroy $net
}
set root_chain [lrange $root_chain 0 [expr {$count - 1}]]
swap_cells $root_chain $chain_master
if { $count > 0 } {
  set_dont_touch [get_cells core_clk_root_delay_*]
  set_dont_touch [get_nets core_clk_root_*]
}
foreach {port_name registers} $forwarded_clocks {
  lassign [dict get $lines $port_name] port_buffer repeaters
  lassign [dict get $choice $port_name] repeater_name master_name
  swap_cells $repeaters $repeater_name
  $port_buffer swapMaster [[ord::get_db] findMaster $master_name]
  set_dont_touch [get_cells [list [$port_buffer getName] ${port_name}_repeater_*]]
}
estimate_parasitics -placement
puts [format "root delay of %d stages (%s); largest miss of a lead target %.3f ns" $count $chain_master $worst]
foreach {port_name registers} $forwarded_clocks {
  lassign [dict get $lines $port_name] port_buffer repeaters
  lassign [dict get $choice $port_name] repeater_name master_name
  foreach corner $corners {
    set mean [lindex [mean_arrival $registers $corner core_clk] 0]
    set arrival [rising_arrival [get_ports $port_name] $corner $port_name]
    puts [format "%s at %s through %d repeaters (%s) and %s (%s): %.3f ns, lead %.3f ns over the port registers' mean %.3f (target %.3f)" \
      $port_name $corner [llength $repeaters] $repeater_name [$port_buffer getName] $master_name $arrival \
      [expr {$mean - $arrival}] $mean [dict get $::env(FORWARDED_CLOCK_LEAD_[string toupper $corner]) $port_name]]
  }
}

# TIMING REPAIR
source $::env(FLOW_DIR)/post_cts.tcl

# BALANCE REPORT
# Insertion of each level, the partitions' own taken from the maximum clock
# tree path of their timing view, and the spread of each interface's port
# registers around their mean, at every corner.
proc view_latency { scene slew } {
  set variable [dict get {slow ADDITIONAL_SLOW_LIBS fast ADDITIONAL_FAST_LIBS} $scene]
  set view [lsearch -inline -glob $::env($variable) "*/$::env(PARTITION_MASTER)_*.lib"]
  set stream [open $view]
  set text [read $stream]
  close $stream
  if { ![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text -> template values] } {
    utl::error FLW 9843 "$view has no maximum clock tree path"
  }
  regexp "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for { set i 1 } { $i < [llength $index] - 1 && [lindex $index $i] < $slew } { incr i } {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
set interfaces [list \
  shot_input core_clk [port_registers {shot_in_*}] \
  corrected_output core_clk $output_registers \
  register_port ref_clk [port_registers {reg_*}]]
set all_core {}
set all_reference {}
foreach inst [$block getInsts] {
  if { [is_register $inst] } {
    lappend all_core $inst
  }
}
foreach scene $::env(CORNERS) {
  puts $report "corner $scene"
  foreach {name clock insts} $interfaces {
    lassign [mean_arrival $insts $scene $clock] mean low high count
    puts $report [format "  %-18s %-8s %5d registers  mean %.3f  min %.3f  max %.3f  off the mean %.3f" \
      $name $clock $count $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
  }
  lassign [mean_arrival $all_core $scene core_clk] mean low high count
  puts $report [format "  %-18s %-8s %5d registers  mean %.3f  min %.3f  max %.3f" \
    "all core flops" core_clk $count $mean $low $high]
  foreach {port_name registers} $forwarded_clocks {
    lassign [mean_arrival $registers $scene core_clk] mean
    set arrival [rising_arrival [get_ports $port_name] $scene $port_name]
    puts $report [format "  %-18s %-8s arrival %.3f  lead %.3f" $port_name $port_name $arrival [expr {$mean - $arrival}]]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(PARTITION_MASTER)" *] -filter "name == clk"] {
    set arrival [rising_arrival $pin $scene core_clk]
    set slew [get_property $pin slew_max_rise]
    set inside [view_latency $scene $slew]
    puts $report [format "  %-18s %-8s top insertion %.3f  slew %.3f  inside %.3f  total %.3f" \
      [get_full_name $pin] core_clk $arrival $slew $inside [expr {$arrival + $inside}]]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] -filter "name == A_CLK"] {
    puts $report [format "  %-18s %-8s insertion %.3f" [get_full_name $pin] core_clk [rising_arrival $pin $scene core_clk]]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_clock_balance.rpt]
