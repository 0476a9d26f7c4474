foreach liberty $::env(ARCS_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ARCS_DATABASE)
read_spef $::env(ARCS_SPEF)

# CORE CLOCK
# The forwarded clocks are left without a clock of their own, so that the core
# clock's propagated arrival at their pins is the reference of every delay.
lassign $::env(ARCS_CLOCK) clock_name clock_pin period
create_clock -name $clock_name -period $period [get_pins $clock_pin]
set_propagated_clock [all_clocks]
foreach {port value} $::env(ARCS_CONSTANTS) {
  set_case_analysis $value [get_ports $port]
}
set_timing_derate -early $::env(ARCS_DERATE_EARLY)
set_timing_derate -late $::env(ARCS_DERATE_LATE)

# The forwarded clock pins keep the load of our constraints, for which the
# leads are given.
set_load $::env(ARCS_LOAD) [all_outputs]

# PORT DELAYS
# Each interface counts from the arrival at its forwarded clock's pin, which is
# what the neighbour's clock tree starts from.
set inputs {}
set outputs {}
foreach {forwarded patterns} $::env(ARCS_FORWARDED) {
  set ports [get_ports $patterns]
  set interface_inputs [get_ports -quiet $patterns -filter "direction == input"]
  set interface_outputs [get_ports -quiet $patterns -filter "direction == output"]
  if { [llength $interface_inputs] + [llength $interface_outputs] != [llength $ports] } {
    error "ports of $forwarded that are neither inputs nor outputs"
  }
  set reference [get_ports $forwarded]
  if { [llength $interface_inputs] } {
    set_input_delay 0 -clock $clock_name -reference_pin $reference $interface_inputs
    foreach port $interface_inputs {
      lappend inputs [list $forwarded $port]
    }
  }
  if { [llength $interface_outputs] } {
    set_output_delay 0 -clock $clock_name -reference_pin $reference $interface_outputs
    foreach port $interface_outputs {
      lappend outputs [list $forwarded $port]
    }
  }
}

proc worst_slack_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    return NONE
  }
  return $worst
}

# INPUT SLACKS BY SLEW
foreach slew $::env(ARCS_SLEWS) {
  set_input_transition $slew [get_ports [lmap item $inputs {get_name [lindex $item 1]}]]
  foreach item $inputs {
    lassign $item forwarded port
    foreach edge {rise fall} {
      foreach delay {max min} {
        set slack [worst_slack_of [find_timing_paths -${edge}_from $port -path_delay $delay]]
        puts "RESULT input $forwarded [get_name $port] $edge $delay $slew $slack"
      }
    }
  }
}

# OUTPUT SLACKS AND SLEWS BY LOAD
foreach load $::env(ARCS_LOADS) {
  set_load $load [get_ports [lmap item $outputs {get_name [lindex $item 1]}]]
  foreach item $outputs {
    lassign $item forwarded port
    foreach edge {rise fall} {
      foreach delay {max min} {
        set slack [worst_slack_of [find_timing_paths -${edge}_to $port -path_delay $delay]]
        set slew [get_property $port slew_${delay}_$edge]
        puts "RESULT output $forwarded [get_name $port] $edge $delay $load $slack $slew"
      }
    }
  }
}
puts "RESULT done"
