source [file join [file dirname [info script]] flat_design.tcl]

# CLOCK SINKS
# Flops and SRAMs that core_clk reaches, by the late arrival of its rising
# edge. The clock starts at u_pll/CLK_OUT with no source latency, so the
# arrival is the insertion delay from the PLL output.
set clock [get_clocks core_clk]
set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
puts "RESULT sinks [llength $sinks]"

set deepest {}
set insertion -1
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival > $insertion } {
    set insertion $arrival
    set deepest [get_full_name $pin]
  }
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  if { $instance in $::env(FLAT_PARTITION_INSTANCES) } {
    if { ![info exists inside($instance)] || $arrival > [lindex $inside($instance) 0] } {
      set inside($instance) [list $arrival $name]
    }
  }
}
puts "RESULT insertion $insertion $deepest"

# PARTITION CLOCK PINS
# A partition's clock pin is a pin of the hierarchy, which has no arrival of
# its own. Its clock net's first loads inside the partition stand in for it.
foreach instance $::env(FLAT_PARTITION_INSTANCES) {
  set entry -1
  foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
    if { [get_property $pin direction] eq "input" } {
      set entry [expr {max($entry, [get_property $pin arrival_max_rise])}]
    }
  }
  if { $entry < 0 || ![info exists inside($instance)] } {
    puts "RESULT no_partition_clock $instance"
    continue
  }
  lassign $inside($instance) deepest_inside pin
  puts "RESULT partition $instance $entry [expr {$deepest_inside - $entry}] $pin"
}
puts "RESULT done"
