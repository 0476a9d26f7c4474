source [file join [file dirname [info script]] flat_design.tcl]

# Late arrival of the rising clock at a pin, or its early arrival.
proc late { pin } {
  return [get_property $pin arrival_max_rise]
}
proc early { pin } {
  return [get_property $pin arrival_min_rise]
}

proc worst { pins property } {
  set found ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
      continue
    }
    if { $found eq "" || $value < $found } {
      set found $value
    }
  }
  return [expr {$found eq "" ? "none" : $found}]
}

# LEADS
# The read is launched by the macro's clock at its latest and captured by the
# earliest of its capture flops, as the setup check sees them with the
# derates, so the lead is counted the same way.
set macros [get_cells -hierarchical -filter "ref_name == $::env(LEAD_SRAM)"]
puts "RESULT macros [llength $macros]"
foreach macro $macros {
  set name [get_full_name $macro]
  set clock_pin [get_pins $name/A_CLK]
  set captures {}
  set data {}
  foreach pin [get_pins $name/A_DOUT*] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    while { [llength $loads] > 0 } {
      set loads [lassign $loads load]
      set cell [get_full_name [get_cells -of_objects $load]]
      set cell_clock [get_pins -quiet $cell/CLK]
      set output [get_pins -quiet $cell/X]
      if { [llength $cell_clock] == 1 } {
        lappend captures $cell_clock
        lappend data $load
      } elseif { [llength $output] == 1 } {
        # A buffer on the read net: its loads are the capture.
        lappend loads {*}[get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      } else {
        puts "RESULT no_capture $name [get_full_name $load]"
      }
    }
  }
  if { [llength $captures] == 0 } {
    puts "RESULT no_capture $name none"
    continue
  }
  set first ""
  foreach pin $captures {
    set arrival [early $pin]
    if { $first eq "" || $arrival < $first } {
      set first $arrival
    }
  }
  set macro_late [late $clock_pin]
  puts [format "RESULT lead %s %.4f %.4f %.4f %d %s %s" $name [expr {$first - $macro_late}] $macro_late $first \
    [llength $captures] [worst $data slack_max] [worst $data slack_min]]

  # PATHS INTO THE MACRO
  foreach {group patterns} {address {A_ADDR*} enable {A_MEN A_WEN A_REN} data {A_DIN* A_BM*}} {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $name/$pattern] {
        lappend pins $pin
      }
    }
    puts "RESULT into $name $group [worst $pins slack_max] [worst $pins slack_min]"
  }
}
puts "RESULT done"
