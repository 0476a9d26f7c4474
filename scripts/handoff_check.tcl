foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}

# DESIGN
# The integrator's session holds the abstract and the timing view alone, under
# a wrapper with the same ports. The level's own session is its sign-off
# netlist with sign-off's parasitics.
if { $::env(CHECK_SESSION) eq "views" } {
  read_lef $::env(CHECK_TECH_LEF)
  read_lef $::env(CHECK_LEF)
  foreach pin [get_lib_pins */$::env(CHECK_CELL)/*] {
    puts "RESULT lib_pin [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
  }
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_WRAPPER_TOP)
  foreach pattern $::env(CHECK_PORT_PATTERNS) {
    puts "RESULT pattern $pattern [llength [get_ports -quiet $pattern]]"
  }
} else {
  # Sign-off's database is in an older schema than the router reads, so its
  # netlist is linked against the kit's LEF instead.
  foreach lef $::env(CHECK_NETLIST_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_CELL)
  read_spef $::env(CHECK_SPEF)
}

# PROBE
# Each clock that enters at a port is timed from that port, with no delay
# outside the block and no uncertainty, so that every slack is the period
# less the block's own share of the path.
set clock_ports {}
set data_inputs {}
set data_outputs {}
if { $::env(CHECK_FORWARDED) eq "" } {
  foreach {name port period} $::env(CHECK_CLOCKS) {
    create_clock -name $name -period $period [get_ports $port]
    lappend clock_ports $port
  }
  foreach port [all_inputs] {
    if { [get_name $port] ni $clock_ports } {
      lappend data_inputs $port
    }
  }
  set data_outputs [all_outputs]
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay $data_outputs
  }
} else {
  # The ports of a forwarded clock count from that clock at its pin. The views
  # take it at the block's output pin, the netlist as the core clock's arrival
  # at the port.
  lassign $::env(CHECK_CORE_CLOCK) core_name core_pin period
  if { $::env(CHECK_SESSION) ne "views" } {
    create_clock -name $core_name -period $period [get_pins $core_pin]
  }
  foreach {forwarded patterns} $::env(CHECK_FORWARDED) {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if { $::env(CHECK_SESSION) eq "views" } {
      create_clock -name $forwarded -period $period [get_pins $::env(CHECK_INSTANCE)/$forwarded]
      set reference [list -clock $forwarded]
    } else {
      set reference [list -clock $core_name -reference_pin [get_ports $forwarded]]
    }
    if { [llength $inputs] } {
      set_input_delay 0 {*}$reference $inputs
    }
    if { [llength $outputs] } {
      set_output_delay 0 {*}$reference $outputs
    }
    set data_inputs [concat $data_inputs $inputs]
    set data_outputs [concat $data_outputs $outputs]
  }
}
set_propagated_clock [all_clocks]
foreach {port value} $::env(CHECK_CONSTANTS) {
  set_case_analysis $value [get_ports $port]
}
set_load $::env(CHECK_LOAD) [all_outputs]
foreach {check ports} $::env(CHECK_FALSE_FROM) {
  set_false_path {*}$check -from [get_ports $ports]
}
set_timing_derate -early $::env(CHECK_DERATE_EARLY)
set_timing_derate -late $::env(CHECK_DERATE_LATE)

# SLACK AT EACH PORT
proc worst_slack_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

foreach {kind delay direction} {setup max from hold min from output_max max to output_min min to} {
  set ports [expr {$direction eq "from" ? $data_inputs : $data_outputs}]
  foreach port $ports {
    set slack [worst_slack_of [find_timing_paths -$direction $port -path_delay $delay]]
    if { $slack ne "" } {
      puts "RESULT slack $kind [get_name $port] $slack"
    }
  }
}
puts "RESULT done"
