# ARRIVALS ON THE BUILT TREE
# The tree builder balances the partitions' clock pins against the top's own
# flops by the maximum clock tree path of their timing views, so nothing here
# moves the partitions. The report at the end shows that balance.
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_scene [lindex $::env(CORNERS) 0]

# Midway between early and late arrival of the rising core clock at a pin, or
# an empty string where the pin sees only its falling edge.
proc rising_arrival { pin scene clock } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$inst findITerm GCLK] eq "NULL" && ![$master isBlock]}]
}

# PORT REGISTERS
# Registers that a port of the interface reaches, or that reach it, through
# buffers and logic.
proc port_registers { patterns } {
  set found {}
  set visited {}
  set queue {}
  foreach port [[ord::get_db_block] getBTerms] {
    if { [$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$port getName]] } {
        lappend queue [list [$port getNet] [$port getIoType]]
      }
    }
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net direction
    if { [dict exists $visited "[$net getName] $direction"] } {
      continue
    }
    dict set visited "[$net getName] $direction" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set toward [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if { !$toward } {
        continue
      }
      if { [is_register $inst] } {
        dict set found [$inst getName] $inst
        continue
      }
      if { [$inst findITerm GCLK] ne "NULL" } {
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if { $next && [$other getNet] ne "NULL" } {
          lappend queue [list [$other getNet] $direction]
        }
      }
    }
  }
  return [dict values $found]
}

proc clock_pin { inst } {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
}

proc mean_arrival { insts scene clock } {
  set values {}
  foreach inst $insts {
    set arrival [rising_arrival [clock_pin $inst] $scene $clock]
    if { $arrival ne "" } {
      lappend values $arrival
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

set core_port_registers [port_registers {shot_in_* shot_out_*}]
set output_registers [port_registers {shot_out_*}]
lassign [mean_arrival $core_port_registers $tap_scene core_clk] target
puts [format "port registers of the core clock: %d, mean arrival %.3f ns at %s" \
  [llength $core_port_registers] $target $tap_scene]

# FORWARDED CLOCK
# The tree builder takes the buffer of core_clk_out for a register and hangs
# it on a leaf, so the port switches a leaf wire and a buffer after the
# registers. The buffer is moved to the tree net, among those that lead to
# the nearest output registers, and given the size through which the port's
# arrival comes nearest the port registers' mean.
set port_net [[$block findBTerm core_clk_out] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set port_buffer [$iterm getInst]
  }
}
if { $port_buffer eq "" || [llength [$port_net getITerms]] != 1 } {
  utl::error FLW 9841 "core_clk_out is not driven by a buffer of its own"
}
set buffer_input [$port_buffer findITerm A]
set buffer_box [$port_buffer getBBox]

proc distance { inst box } {
  set other [$inst getBBox]
  return [expr {(abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set nearest [lsort -real -index 0 [lmap inst $output_registers { list [distance $inst $buffer_box] $inst }]]
set candidates {}
foreach item [lrange $nearest 0 7] {
  set net [[[lindex $item 1] findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || [$driver getName] eq $::env(CLOCK_ROOT_INSTANCE) } {
      break
    }
    if { [distance $driver $buffer_box] <= $::env(FORWARDED_CLOCK_REACH) } {
      dict set candidates [$net getName] $net
    }
    # The walk up the tree ends at a clock gate too.
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
}

set best ""
foreach master_name $::env(FORWARDED_CLOCK_BUFFERS) {
  $port_buffer swapMaster [[ord::get_db] findMaster $master_name]
  foreach net [dict values $candidates] {
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [rising_arrival [get_ports core_clk_out] $tap_scene core_clk_out]
    if { $arrival eq "" } {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if { $best eq "" || $error < [lindex $best 0] } {
      set best [list $error $net $arrival $master_name]
    }
  }
}
if { $best eq "" } {
  utl::error FLW 9842 "no tree net within reach of core_clk_out carries the rising clock"
}
lassign $best error net arrival master_name
$port_buffer swapMaster [[ord::get_db] findMaster $master_name]
$buffer_input disconnect
$buffer_input connect $net
$port_buffer setPlacementStatus PLACED
set_dont_touch [get_cells [$port_buffer getName]]
estimate_parasitics -placement
puts [format "core_clk_out from %s through %s (%s): %.3f ns against %.3f (%d nets tried)" \
  [$net getName] [$port_buffer getName] $master_name $arrival $target [dict size $candidates]]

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
  puts $report [format "  %-18s %-8s arrival %.3f" core_clk_out core_clk_out \
    [rising_arrival [get_ports core_clk_out] $scene core_clk_out]]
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
