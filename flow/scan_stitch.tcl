set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]

# CHAIN PLAN

# Each level lists its shift clocks with the chains they fill, the partition
# instances whose chains pass through, and the edge that holds the scan pins.
set scan_plans {
  rhc_stripe {
    clocks {clk {0 1}}
    blocks {}
    edge east
  }
  rhc_top {
    clocks {scan_clk {8 9} ref_clk {10}}
    blocks {u_stripe0 {0 1} u_stripe1 {2 3} u_stripe2 {4 5} u_stripe3 {6 7}}
    edge north
  }
}

set scan_level $::env(DESIGN_NAME)
if { [info exists ::env(SCAN_LEVEL)] && $::env(SCAN_LEVEL) ne "" } {
  set scan_level $::env(SCAN_LEVEL)
}
if { [dict exists $scan_plans $scan_level] } {
  set scan_plan [dict get $scan_plans $scan_level]
} else {
  set scan_plan {clocks {} blocks {} edge east}
}
foreach {key variable} {clocks SCAN_CHAINS blocks SCAN_BLOCKS edge SCAN_EDGE} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    dict set scan_plan $key $::env($variable)
  }
}
set scan_clocks [dict get $scan_plan clocks]
set scan_blocks [dict get $scan_plan blocks]
set scan_edge [dict get $scan_plan edge]
if { [dict size $scan_clocks] == 0 && [dict size $scan_blocks] == 0 } {
  utl::error FLW 9711 "scan stitch: no chain plan for $scan_level"
}

set sync_pattern "*first_stage*"
if { [info exists ::env(SCAN_SYNC_PATTERN)] } {
  set sync_pattern $::env(SCAN_SYNC_PATTERN)
}

# NET HELPERS

proc scan_port_net { name } {
  set port [$::scan_block findBTerm $name]
  if { $port eq "NULL" } {
    utl::error FLW 9712 "scan stitch: no port $name"
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::scan_block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc scan_output_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set name "scan_[$inst getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $::scan_block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_net_drivers { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc scan_net_has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

# Ties and buffers left without loads by a rewired scan pin are removed,
# together with whatever fed only them.
proc scan_remove_dead { net } {
  if { $net eq "NULL" || [scan_net_has_loads $net] } {
    return
  }
  set inputs {}
  foreach driver [scan_net_drivers $net] {
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(tie|buf|inv)} [[$inst getMaster] getName]] } {
      return
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    scan_remove_dead $input
  }
}

proc scan_connect { iterm net } {
  set old [$iterm getNet]
  if { $old eq $net } {
    return
  }
  if { $old ne "NULL" } {
    $iterm disconnect
    scan_remove_dead $old
  }
  $iterm connect $net
}

# CLOCK SOURCES

# The clock of a flop is traced back through buffers, inverters, clock gates
# and clock muxes to ports or to the pins of other cells, which are taken as
# sources.
proc scan_clock_roots { net inverted } {
  set key "$net/$inverted"
  if { [info exists ::scan_root_cache($key)] } {
    return $::scan_root_cache($key)
  }
  set ::scan_root_cache($key) {}
  set roots {}
  foreach port [$net getBTerms] {
    if { [$port getIoType] eq "INPUT" } {
      lappend roots [list [$port getName] $inverted]
    }
  }
  foreach driver [scan_net_drivers $net] {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set follow {}
    set flip $inverted
    if { [$inst findITerm GCLK] ne "NULL" && [$inst findITerm CLK] ne "NULL" } {
      set follow CLK
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set follow A
    } elseif { [regexp {^sg13g2_inv} $master] } {
      set follow A
      set flip [expr { !$inverted }]
    } elseif { [regexp {^sg13g2_mux2} $master] } {
      set follow {A0 A1}
    }
    if { $follow eq "" } {
      lappend roots [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
      continue
    }
    foreach pin $follow {
      set input [[$inst findITerm $pin] getNet]
      if { $input ne "NULL" } {
        lappend roots {*}[scan_clock_roots $input $flip]
      }
    }
  }
  set roots [lsort -unique $roots]
  set ::scan_root_cache($key) $roots
  return $roots
}

# FLOPS BY SHIFT CLOCK

array unset ::scan_root_cache
set scan_flops {}
foreach inst [$::scan_block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" } {
    lappend scan_flops $inst
  }
}
if { [llength $scan_flops] == 0 && [dict size $scan_clocks] > 0 } {
  utl::error FLW 9713 "scan stitch: no scan flop in the design; the swap must run first"
}

set domain_flops [dict create]
foreach clock [dict keys $scan_clocks] {
  dict set domain_flops $clock {}
}
set flop_clock [dict create]
set strays {}
foreach inst $scan_flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    lappend strays "[$inst getName] (no clock)"
    continue
  }
  set roots [scan_clock_roots $clock_net 0]
  set matches {}
  foreach root $roots {
    lassign $root source inverted
    if { [dict exists $scan_clocks $source] } {
      if { $inverted } {
        lappend strays "[$inst getName] (falling edge of $source)"
      }
      lappend matches $source
    }
  }
  set matches [lsort -unique $matches]
  if { [llength $matches] != 1 } {
    lappend strays "[$inst getName] (clock sources: [join $roots {, }])"
    continue
  }
  dict lappend domain_flops [lindex $matches 0] $inst
  dict set flop_clock $inst [lindex $matches 0]
}
if { [llength $strays] > 0 } {
  utl::error FLW 9714 "scan stitch: [llength $strays] flops fit no shift clock of the plan: [join [lrange $strays 0 9] {; }]"
}

# SYNCHRONIZER PAIRS

# A synchronizer's first stage shifts straight into its second stage, so
# that no chain ends on it and its output feeds one flop alone.
set paired [dict create]
set partner [dict create]
foreach inst $scan_flops {
  if { ![string match $sync_pattern [$inst getName]] } {
    continue
  }
  set next {}
  set q_net [[$inst findITerm Q] getNet]
  if { $q_net ne "NULL" } {
    foreach iterm [$q_net getITerms] {
      if { [[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL" } {
        lappend next [$iterm getInst]
      }
    }
  }
  if { [llength $next] != 1 } {
    utl::error FLW 9715 "scan stitch: synchronizer stage [$inst getName] does not feed exactly one flop"
  }
  dict set partner $inst [lindex $next 0]
  dict set paired [lindex $next 0] 1
}

# PLACEMENT

# Chains follow a first global placement, and the flow places again after
# stitching. Where the flow skipped that placement (all pins fixed), it is
# run here.
set unplaced 0
foreach inst $scan_flops {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  set density 0.6
  if { [info procs place_density_with_lb_addon] ne "" } {
    set density [place_density_with_lb_addon]
  } elseif { [info exists ::env(PLACE_DENSITY)] } {
    set density $::env(PLACE_DENSITY)
  }
  puts "scan stitch: $unplaced scan flops are unplaced, placing globally first"
  global_placement -skip_io -density $density
}

# Coordinates are turned so that u grows away from the scan pin edge and v
# runs along it.
set die [$::scan_block getDieArea]
proc scan_uv { inst edge die } {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu }]
  set x_max [expr { [$die xMax] / double($::scan_dbu) }]
  set y_max [expr { [$die yMax] / double($::scan_dbu) }]
  switch $edge {
    east { return [list [expr { $x_max - $x }] $y] }
    west { return [list $x $y] }
    north { return [list [expr { $y_max - $y }] $x] }
    south { return [list $y $x] }
  }
  utl::error FLW 9716 "scan stitch: unknown pin edge $edge"
}

# CHAIN ORDER

# Units are single flops or synchronizer pairs. Each chain takes a band along
# the pin edge, runs out from the edge over one half of the band and back over
# the other half, column by column.
proc scan_snake { units } {
  set count [llength $units]
  if { $count == 0 } {
    return {}
  }
  set us [lsort -real [lmap unit $units { lindex $unit 0 }]]
  set vs [lsort -real [lmap unit $units { lindex $unit 1 }]]
  set u_min [lindex $us 0]
  set area [expr { ([lindex $us end] - $u_min + 1.0) * ([lindex $vs end] - [lindex $vs 0] + 1.0) }]
  set width [expr { max(2.0, sqrt($area / $count)) }]

  set by_v [lsort -real -index 1 $units]
  set half [expr { ($count + 1) / 2 }]
  set ordered {}
  foreach part [list [lrange $by_v 0 [expr { $half - 1 }]] [lrange $by_v $half end]] way {out back} {
    if { [llength $part] == 0 } {
      continue
    }
    set keyed {}
    foreach unit $part {
      lappend keyed [list [expr { int(([lindex $unit 0] - $u_min) / $width) }] [lindex $unit 1] $unit]
    }
    set last_column [lindex [lsort -integer -index 0 $keyed] end 0]
    set rows {}
    foreach item $keyed {
      lassign $item column v unit
      set turn [expr { $way eq "out" ? $column % 2 : ($last_column - $column) % 2 }]
      set step [expr { $way eq "out" ? $column : $last_column - $column }]
      lappend rows [list $step [expr { $turn ? -$v : $v }] $unit]
    }
    set rows [lsort -real -index 1 $rows]
    set rows [lsort -integer -index 0 $rows]
    foreach row $rows {
      lappend ordered [lindex $row 2]
    }
  }
  return [scan_untangle $ordered]
}

# Crossings left by the column walk are taken out by reversing short
# stretches (2-opt within a window of 40 units); both ends stay in place.
proc scan_untangle { units } {
  set count [llength $units]
  set window 40
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $count - 3 } { incr i } {
      lassign [lindex $units $i] ax ay
      lassign [lindex $units [expr { $i + 1 }]] bx by
      set last [expr { min($i + $window, $count - 2) }]
      for { set j [expr { $i + 2 }] } { $j <= $last } { incr j } {
        lassign [lindex $units $j] cx cy
        lassign [lindex $units [expr { $j + 1 }]] dx dy
        set before [expr { abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) }]
        set after [expr { abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) }]
        if { $after < $before - 1e-6 } {
          set units [concat [lrange $units 0 $i] [lreverse [lrange $units [expr { $i + 1 }] $j]] \
            [lrange $units [expr { $j + 1 }] end]]
          lassign [lindex $units [expr { $i + 1 }]] bx by
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  return $units
}

# Bands are cut so that chain lengths differ by one flop at most, or by two
# where a synchronizer pair straddles the cut.
proc scan_split { units chains } {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set bands {}
  set band {}
  set filled 0
  set index 1
  foreach unit [lsort -real -index 1 $units] {
    set size [llength [lindex $unit 2]]
    set target [expr { double($total) * $index / $chains }]
    if { $index < $chains && [llength $band] > 0 && abs($filled + $size - $target) > abs($filled - $target) } {
      lappend bands $band
      set band {}
      incr index
    }
    lappend band $unit
    incr filled $size
  }
  lappend bands $band
  while { [llength $bands] < $chains } {
    lappend bands {}
  }
  return $bands
}

set chain_elements [dict create]
set chain_clock [dict create]
dict for {clock chains} $scan_clocks {
  set units {}
  foreach inst [dict get $domain_flops $clock] {
    if { [dict exists $paired $inst] } {
      continue
    }
    set flops [list $inst]
    if { [dict exists $partner $inst] } {
      set second [dict get $partner $inst]
      if { [lsearch -exact [dict get $domain_flops $clock] $second] < 0 } {
        utl::error FLW 9717 "scan stitch: synchronizer stages [$inst getName] and [$second getName] are on different clocks"
      }
      lappend flops $second
    }
    lappend units [list {*}[scan_uv $inst $scan_edge $die] $flops]
  }
  foreach band [scan_split $units [llength $chains]] chain $chains {
    set elements {}
    foreach unit [scan_snake $band] {
      foreach inst [lindex $unit 2] {
        lappend elements [list flop $inst]
      }
    }
    dict set chain_elements $chain $elements
    dict set chain_clock $chain $clock
  }
}
dict for {instance chains} $scan_blocks {
  set inst [$::scan_block findInst $instance]
  if { $inst eq "NULL" } {
    utl::error FLW 9718 "scan stitch: no instance $instance"
  }
  set bit 0
  foreach chain $chains {
    dict lappend chain_elements $chain [list block $inst $bit]
    if { ![dict exists $chain_clock $chain] } {
      dict set chain_clock $chain "block"
    }
    incr bit
  }
}

# STITCH

set scan_enable_net [scan_port_net scan_en]
foreach chain [lsort -integer [dict keys $chain_elements]] {
  set elements [dict get $chain_elements $chain]
  if { [llength $elements] == 0 } {
    utl::error FLW 9719 "scan stitch: chain $chain has nothing to shift"
  }
  set previous [scan_port_net "scan_in\[$chain\]"]
  foreach element $elements {
    lassign $element kind inst bit
    if { $kind eq "flop" } {
      scan_connect [$inst findITerm SCD] $previous
      scan_connect [$inst findITerm SCE] $scan_enable_net
      set previous [scan_output_net [$inst findITerm Q]]
    } else {
      scan_connect [$inst findITerm "scan_in\[$bit\]"] $previous
      set previous [scan_output_net [$inst findITerm "scan_out\[$bit\]"]]
    }
  }
  set port [$::scan_block findBTerm "scan_out\[$chain\]"]
  if { $port eq "NULL" } {
    utl::error FLW 9712 "scan stitch: no port scan_out\[$chain\]"
  }
  set old [$port getNet]
  if { $old ne $previous } {
    if { $old ne "NULL" } {
      $port disconnect
      scan_remove_dead $old
    }
    $port connect $previous
  }
}

# CHECK

# Each chain is walked back from its output port, so that the report shows
# the connections as built, not as planned.
set visited [dict create]
set report {}
foreach chain [lsort -integer [dict keys $chain_elements]] {
  set net [[$::scan_block findBTerm "scan_out\[$chain\]"] getNet]
  set walked {}
  set blocks {}
  while { 1 } {
    if { [lsearch -exact [lmap port [$net getBTerms] { $port getName }] "scan_in\[$chain\]"] >= 0 } {
      break
    }
    set drivers [scan_net_drivers $net]
    if { [llength $drivers] != 1 } {
      utl::error FLW 9720 "scan stitch: chain $chain breaks at net [$net getName]"
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if { [$inst findITerm SCD] ne "NULL" && $pin eq "Q" } {
      if { [dict exists $visited $inst] } {
        utl::error FLW 9721 "scan stitch: [$inst getName] is on chains [dict get $visited $inst] and $chain"
      }
      dict set visited $inst $chain
      set walked [linsert $walked 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif { [regexp {^scan_out\[([0-9]+)\]$} $pin -> bit] } {
      set blocks [linsert $blocks 0 "[$inst getName]:$bit"]
      set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
    } else {
      utl::error FLW 9722 "scan stitch: chain $chain runs into [$inst getName]/$pin"
    }
    if { $net eq "NULL" } {
      utl::error FLW 9720 "scan stitch: chain $chain has an open scan input"
    }
  }
  set names [lmap inst $walked { $inst getName }]
  foreach inst $walked next [lrange $walked 1 end] {
    if { [dict get $flop_clock $inst] ne [dict get $chain_clock $chain] } {
      utl::error FLW 9723 "scan stitch: [$inst getName] on chain $chain has another clock"
    }
    if { [dict exists $partner $inst] && $next ne [dict get $partner $inst] } {
      utl::error FLW 9723 "scan stitch: synchronizer stage [$inst getName] is not followed by its second stage"
    }
  }
  set wire 0.0
  set previous_box {}
  foreach inst $walked {
    set box [$inst getBBox]
    if { $previous_box ne "" } {
      set wire [expr { $wire + (abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])) / double($::scan_dbu) }]
    }
    set previous_box $box
  }
  set first [expr { [llength $names] > 0 ? [lindex $names 0] : "-" }]
  set last [expr { [llength $names] > 0 ? [lindex $names end] : "-" }]
  lappend report [list $chain [dict get $chain_clock $chain] [llength $names] \
    [expr { [llength $blocks] > 0 ? [join $blocks ,] : "-" }] $wire $first $last $names]
}
if { [dict size $visited] != [llength $scan_flops] } {
  utl::error FLW 9724 "scan stitch: [expr { [llength $scan_flops] - [dict size $visited] }] scan flops are on no chain"
}

# REPORT

set report_dir .
if { [info exists ::env(REPORTS_DIR)] } {
  set report_dir $::env(REPORTS_DIR)
}
set report_file [file join $report_dir scan_chains.rpt]
set order_file [file join $report_dir scan_chains.order]
set stream [open $report_file w]
set order_stream [open $order_file w]
puts $stream "level $scan_level"
puts $stream [format "%-6s %-10s %7s  %-14s %9s  %s" chain clock flops blocks wire_um "first .. last"]
foreach row $report {
  lassign $row chain clock length blocks wire first last walked
  puts $stream [format "%-6s %-10s %7d  %-14s %9.0f  %s .. %s" $chain $clock $length $blocks $wire $first $last]
  set position 0
  foreach name $walked {
    puts $order_stream "$chain [incr position] $name"
  }
}
close $stream
close $order_stream
puts "scan stitch: [llength $scan_flops] flops on [llength $report] chains, report in $report_file"
puts [exec cat $report_file]

if { [info exists ::env(RESULTS_DIR)] } {
  write_verilog [file join $::env(RESULTS_DIR) scan_stitched.v]
}
