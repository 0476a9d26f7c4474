# INTERFACE REFERENCE
# The words of at_mean_arrival for one interface: the clock alone before the
# tree, and after it the clock pin of the interface's own port register that
# lies nearest their mean arrival at every loaded corner. Port registers are
# those that the interface's inputs fan out to and its outputs fan in from,
# macros and clock gates left out.
proc interface_reference { clock patterns } {
  set words [at_mean_arrival $clock]
  if { [lsearch -exact $words -reference_pin] < 0 } {
    return $words
  }

  set ends {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  if { [llength $inputs] } {
    set ends [get_fanout -from $inputs -endpoints_only]
  }
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if { [llength $outputs] } {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only]
  }
  set registers {}
  foreach pin $ends {
    if { [get_property $pin is_port] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate] } {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }

  # Arrival of the rising edge at each register, midway between early and
  # late, at each corner
  set head "($clock ^) r "
  set arrivals {}
  foreach scene [get_scenes] {
    set times {}
    dict for {name pin} $registers {
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      set at [string first $head $text]
      if { $at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2 } {
        dict set times $name [expr {($early + $late) / 2.0}]
      }
    }
    lappend arrivals $times
  }

  # Largest offset from the mean over the corners, equal ones ranked by name
  set offsets {}
  foreach times $arrivals {
    if { [dict size $times] == 0 } {
      error "interface_reference: no port register of $patterns sees the rising edge of $clock"
    }
    set sum 0.0
    dict for {name time} $times {
      set sum [expr {$sum + $time}]
    }
    set mean [expr {$sum / [dict size $times]}]
    dict for {name time} $times {
      set offset [expr {abs($time - $mean)}]
      if { ![dict exists $offsets $name] || $offset > [dict get $offsets $name] } {
        dict set offsets $name $offset
      }
    }
  }
  set ranked {}
  dict for {name offset} $offsets {
    set present 1
    foreach times $arrivals {
      if { ![dict exists $times $name] } {
        set present 0
      }
    }
    if { $present } {
      lappend ranked [list $offset $name]
    }
  }
  set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  return [list -clock $clock -reference_pin [dict get $registers $name]]
}
