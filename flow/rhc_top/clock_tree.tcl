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

# REFERENCE PIN
# Each lead counts from the pin that the port budgets count from, the register
# nearest the mean arrival of every core_clk register. The constraints are read
# again only after this step, so the pin is found here as they will find it,
# for every setting of the root delay.
source /opt/signoff/sdc.tcl

set core_port_registers [port_registers {shot_in_* shot_out_*}]
set output_registers [port_registers {shot_out_*}]
lassign [mean_arrival $core_port_registers $tap_scene core_clk] target
puts [format "port registers of the core clock: %d, mean arrival %.3f ns at %s" \
  [llength $core_port_registers] $target $tap_scene]

# FORWARDED CLOCKS
# Each forwarded clock is tapped at the scan mux output, ahead of the tree, and
# carried to its port by a line of repeaters: north along the spine from the
# mux, then across to the pin. The neighbour's flops then see it one tree of
# its own later, near the reference pin of our port budgets. The line ends
# beside its pin in a receiver, a trim stage and the flow's output buffer of
# the port, so that every long run lies ahead of the receiver.
set mux_output ""
foreach iterm [[$block findInst $::env(CLOCK_ROOT_INSTANCE)] getITerms] {
  if { [$iterm isOutputSignal] } {
    set mux_output [$iterm getNet]
  }
}

# Site-aligned origin and orientation in the row nearest to a point, with the
# cell held inside the row.
proc row_spot { x y width } {
  set block [ord::get_db_block]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] - [$box xMin] < $width } {
      continue
    }
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    set gap [expr {$dx + $dy}]
    if { $best eq "" || $gap < [lindex $best 0] } {
      set best [list $gap $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  return [list [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin] [$row getOrient]]
}

proc place_at { inst x y } {
  set width [[$inst getMaster] getWidth]
  lassign [row_spot $x $y $width] px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}

proc master_width { name } {
  return [[[ord::get_db] findMaster $name] getWidth]
}

# TRIM STAGE
# FORWARDED_CLOCK_TRIM_CELLS cells in a row between the receiver and the port
# buffer. Every master of the stage fits the footprint of the widest, so the
# trim on the routed layout swaps masters in place and routes again only the
# short nets between these cells. The stage starts in masters of that full
# width, so that legalization leaves each cell its whole slot.
set trim_masters [concat $::env(FORWARDED_CLOCK_TRIM_BUFFERS) $::env(FORWARDED_CLOCK_TRIM_DELAYS)]
set slot_width [tcl::mathfunc::max {*}[lmap name $trim_masters {master_width $name}]]
set full_buffers {}
set full_delays {}
foreach name $trim_masters {
  if { [master_width $name] != $slot_width } {
    continue
  }
  if { $name in $::env(FORWARDED_CLOCK_TRIM_BUFFERS) } {
    lappend full_buffers $name
  } else {
    lappend full_delays $name
  }
}
if { [llength $full_buffers] == 0 || [llength $full_delays] == 0 } {
  utl::error FLW 9844 "the trim stage has no buffer and no delay cell of its full width"
}

# The tree step starts the stage in a mix of buffers and delay cells, from
# which the trim can move either way at every corner.
proc stage_starts { size buffers delays } {
  set masters [concat $buffers $delays]
  set sets {{}}
  for { set k 0 } { $k < $size } { incr k } {
    set grown {}
    foreach set $sets {
      set first [expr {[llength $set] ? [lsearch -exact $masters [lindex $set end]] : 0}]
      foreach name [lrange $masters $first end] {
        lappend grown [concat $set $name]
      }
    }
    set sets $grown
  }
  set mixed {}
  foreach set $sets {
    set kinds 0
    foreach names [list $buffers $delays] {
      foreach name $names {
        if { $name in $set } {
          incr kinds
          break
        }
      }
    }
    if { $kinds == 2 } {
      lappend mixed $set
    }
  }
  return $mixed
}
set starts [stage_starts $::env(FORWARDED_CLOCK_TRIM_CELLS) $full_buffers $full_delays]

proc forwarded_clock_line { port_name root_net slot_width start } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set port_buffer [$iterm getInst]
    }
  }
  if { $port_buffer eq "" || [llength [$port_net getITerms]] != 1 } {
    utl::error FLW 9841 "$port_name is not driven by a buffer of its own"
  }

  # The port buffer stands in the row nearest to the pin, and the stage and
  # the receiver follow it inward along that row, away from the pin's edge.
  # Legalization keeps every cell out of the partial blockage that global
  # placement left free beside the pin, so that blockage is taken out first.
  set pin [$port getBBox]
  set reach [expr {60 * $dbu}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set density [$blockage getMaxDensity]
    if { $density > 0 && $density < 100 &&
         [$box xMin] < [$pin xCenter] + $reach && [$box xMax] > [$pin xCenter] - $reach &&
         [$box yMin] < [$pin yCenter] + $reach && [$box yMax] > [$pin yCenter] - $reach } {
      odb::dbBlockage_destroy $blockage
    }
  }
  place_at $port_buffer [$pin xCenter] [$pin yCenter]
  set end [$port_buffer getBBox]
  set inward [expr {[$end xCenter] > [$pin xCenter] ? 1 : -1}]
  if { [$end xCenter] == [$pin xCenter] } {
    set core [$block getCoreArea]
    set inward [expr {[$core xCenter] > [$pin xCenter] ? 1 : -1}]
  }
  set next [expr {$inward > 0 ? [$end xMax] : [$end xMin]}]
  set slots {}
  foreach master_name $start {
    set slots [linsert $slots 0 [expr {$inward > 0 ? $next : $next - $slot_width}]]
    set next [expr {$next + $inward * $slot_width}]
  }
  set stage {}
  foreach master_name $start x $slots {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${port_name}_trim_[llength $stage]"]
    place_at $cell $x [$end yMin]
    lappend stage $cell
  }
  set receiver_width [master_width $::env(FORWARDED_CLOCK_REPEATER)]
  set x1 [expr {$inward > 0 ? $next : $next - $receiver_width}]
  set y1 [$end yMin]

  set driver ""
  foreach iterm [$root_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  set start_box [[$driver getInst] getBBox]
  set x0 [$start_box xCenter]
  set y0 [$start_box yCenter]

  # A small tap buffer beside the mux keeps the load off the tree's root. The
  # repeaters follow one spacing apart, and the last, the receiver, stands at
  # the stage. A line shorter than its spacing has the receiver alone.
  set spacing [expr {round([dict get $::env(FORWARDED_CLOCK_SPACING) $port_name] * $dbu)}]
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {($length - 1) / $spacing}]
  set points [list [list 0 $::env(FORWARDED_CLOCK_TAP)]]
  for { set k 1 } { $k <= $count } { incr k } {
    lappend points [list [expr {$k * $length / ($count + 1)}] $::env(FORWARDED_CLOCK_REPEATER)]
  }
  lappend points [list $length $::env(FORWARDED_CLOCK_REPEATER)]
  set input [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  set net $root_net
  set cells {}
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
      set x [expr {$x + ($x1 > $x0 ? 1 : -1) * round($::env(FORWARDED_CLOCK_TAP_OFFSET) * $dbu)}]
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${port_name}_repeater_$k"]
    place_at $repeater $x $y
    lappend cells $repeater
    incr k
  }
  set line_nets {}
  foreach cell [concat $cells $stage] {
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${port_name}_line_[llength $line_nets]"]
    [$cell findITerm X] connect $net
    lappend line_nets [$net getName]
  }
  [$port_buffer findITerm A] connect $net
  foreach name $line_nets {
    set_dont_touch [get_nets $name]
  }
  if { $input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0 } {
    odb::dbNet_destroy $input
  }
  return [list $port_buffer [lrange $cells 1 end] $stage]
}

# ROOT DELAY
# The core tree hangs behind a chain of up to ROOT_DELAY_STAGES buffers beside
# the mux, and the forwarded clocks are tapped ahead of it. The chain sets the
# top's insertion at the port registers against the lines' fixed delays, so
# that each lead comes from the chain and its line, whatever depth the tree
# took from the partitions' insertion. The chain's length and size and the
# lines' sizes are chosen below, and unused stages are taken out. The chain
# is not trimmed on the routed layout.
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
  place_at $cell [expr {[$mux_box xMax] + round(4.0 * $dbu) * ($k + 1)}] [$mux_box yMin]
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

set forwarded_clocks {core_clk_out shot_out_* core_clk_out_in shot_in_*}
set lines {}
foreach {port_name patterns} $forwarded_clocks {
  dict set lines $port_name [forwarded_clock_line $port_name $mux_output $slot_width [lindex $starts 0]]
}

# SIZING
# Each lead is the arrival at the budgets' reference pin, which the chain
# moves, less the port's arrival, which the line alone sets. Both are read at
# the slow and the fast corner for every size of the chain, of each line's
# repeaters and port buffer, and for every start of its trim stage, and the
# sizes with the smallest largest miss of the targets at both corners are
# kept. The targets are the interface's leads less the difference between
# placement parasitics and extraction, as measured on a routed layout.
proc swap_cells { cells master_name } {
  foreach cell $cells {
    $cell swapMaster [[ord::get_db] findMaster $master_name]
  }
}

proc swap_stage { stage masters } {
  foreach cell $stage master_name $masters {
    $cell swapMaster [[ord::get_db] findMaster $master_name]
  }
}

# The lines' long runs are routed on Metal4 and Metal5, and the platform's
# signal wire has three times Metal4's resistance, which made the lines'
# delay and its shrink from slow to fast follow the wires. They are priced on
# FORWARDED_CLOCK_LAYER while they are sized (run r41).
set_wire_rc -signal -layer $::env(FORWARDED_CLOCK_LAYER)

# The mux's load, and so the lines' start, changes with the chain, so every
# line is read again for each length and size of the chain.
set corners [list slow fast]
set settings {}
for { set count 0 } { $count <= [llength $root_chain] } { incr count } {
  tap_tree $count $tree_loads $root_nets $root_chain
  foreach chain_master [expr {$count == 0 ? [lrange $::env(ROOT_DELAY_SIZES) 0 0] : $::env(ROOT_DELAY_SIZES)}] {
    swap_cells [lrange $root_chain 0 [expr {$count - 1}]] $chain_master
    estimate_parasitics -placement
    set choice {}
    set worst 0.0
    set reference [lindex [at_mean_arrival core_clk] end]
    foreach {port_name patterns} $forwarded_clocks {
      set reference_arrivals {}
      foreach corner $corners {
        dict set reference_arrivals $corner [rising_arrival $reference $corner core_clk]
      }
      lassign [dict get $lines $port_name] port_buffer repeaters stage
      set line_best ""
      foreach repeater_name $::env(FORWARDED_CLOCK_REPEATERS) {
        swap_cells $repeaters $repeater_name
        foreach master_name $::env(FORWARDED_CLOCK_BUFFERS) {
          $port_buffer swapMaster [[ord::get_db] findMaster $master_name]
          foreach start $starts {
            swap_stage $stage $start
            estimate_parasitics -placement
            set miss 0.0
            foreach corner $corners {
              set arrival [rising_arrival [get_ports $port_name] $corner $port_name]
              if { $arrival eq "" } {
                set miss ""
                break
              }
              set target [dict get $::env(FORWARDED_CLOCK_LEAD_[string toupper $corner]) $port_name]
              set miss [expr {max($miss, abs([dict get $reference_arrivals $corner] - $arrival - $target))}]
            }
            if { $miss ne "" && ($line_best eq "" || $miss < [lindex $line_best 0]) } {
              set line_best [list $miss $repeater_name $master_name $start]
            }
          }
        }
      }
      if { $line_best eq "" } {
        utl::error FLW 9842 "$port_name carries no rising clock"
      }
      dict set choice $port_name [lrange $line_best 1 end]
      set worst [expr {max($worst, [lindex $line_best 0])}]
    }
    lappend settings [list $worst [list $count $chain_master] $choice]
  }
}

# Of the chains within FORWARDED_CLOCK_FIT of the least miss, the shortest is
# kept. Every stage adds to the insertion, and the port paths lose 10% of it
# to the derates against the mean arrival (run r41).
set least [lindex [lsort -real -index 0 $settings] 0 0]
set best ""
foreach setting $settings {
  lassign $setting worst chain
  if { $worst > $least + $::env(FORWARDED_CLOCK_FIT) } {
    continue
  }
  if { $best eq "" || [lindex $chain 0] < [lindex $best 1 0] ||
       ([lindex $chain 0] == [lindex $best 1 0] && $worst < [lindex $best 0]) } {
    set best $setting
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
foreach {port_name patterns} $forwarded_clocks {
  lassign [dict get $lines $port_name] port_buffer repeaters stage
  lassign [dict get $choice $port_name] repeater_name master_name start
  swap_cells $repeaters $repeater_name
  $port_buffer swapMaster [[ord::get_db] findMaster $master_name]
  swap_stage $stage $start
  set_dont_touch [get_cells [list [$port_buffer getName] ${port_name}_repeater_* ${port_name}_trim_*]]
}
estimate_parasitics -placement
puts [format "root delay of %d stages (%s); largest miss of a lead target %.3f ns" $count $chain_master $worst]
foreach {port_name patterns} $forwarded_clocks {
  lassign [dict get $lines $port_name] port_buffer repeaters stage
  lassign [dict get $choice $port_name] repeater_name master_name start
  set reference [lindex [at_mean_arrival core_clk] end]
  foreach corner $corners {
    set reference_arrival [rising_arrival $reference $corner core_clk]
    set arrival [rising_arrival [get_ports $port_name] $corner $port_name]
    puts [format "%s at %s through %d repeaters (%s), trim stage %s and %s (%s): %.3f ns, lead %.3f ns over %s at %.3f (target %.3f)" \
      $port_name $corner [llength $repeaters] $repeater_name [join $start /] [$port_buffer getName] $master_name $arrival \
      [expr {$reference_arrival - $arrival}] [get_full_name $reference] $reference_arrival \
      [dict get $::env(FORWARDED_CLOCK_LEAD_[string toupper $corner]) $port_name]]
  }
}
if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# TIMING REPAIR
source $::env(FLOW_DIR)/post_cts.tcl

# BALANCE REPORT
# Insertion of each level, the partitions' own taken from the maximum clock
# tree path of their timing view, the spread of each interface's port
# registers around their mean, and the leads over the reference pins, at
# every corner.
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
set references {}
foreach {port_name patterns} $forwarded_clocks {
  dict set references $port_name [lindex [at_mean_arrival core_clk] end]
}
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
  foreach {port_name patterns} $forwarded_clocks {
    set reference [dict get $references $port_name]
    set reference_arrival [rising_arrival $reference $scene core_clk]
    set arrival [rising_arrival [get_ports $port_name] $scene $port_name]
    puts $report [format "  %-18s %-8s arrival %.3f  lead %.3f over %s" $port_name $port_name $arrival \
      [expr {$reference_arrival - $arrival}] [get_full_name $reference]]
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
