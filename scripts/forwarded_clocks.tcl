# LAYOUT OF THE TOP
# The partitions stand in by their timing views, as at sign-off. One corner's
# Liberty is loaded, so that each generated clock takes that corner's latency.
foreach lef $::env(FORWARDED_LEFS) {
  read_lef $lef
}
foreach liberty $::env(FORWARDED_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(FORWARDED_DEF)
read_spef $::env(FORWARDED_SPEF)

# CONSTRAINTS
# A layout from before a forwarded port was added would stop the constraints
# at that port's generated clock. The commands that name a missing port are
# left out, and the port is reported missing.
set missing {}
foreach {port patterns} $::env(FORWARDED_CLOCKS) {
  if { [llength [get_ports -quiet $port]] == 0 } {
    lappend missing $port
    puts "RESULT missing_port $port"
  }
}
set stream [open $::env(FORWARDED_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $::env(FORWARDED_SDC_COPY) w]
set command ""
foreach line $lines {
  append command $line "\n"
  if { ![info complete $command] } {
    continue
  }
  set keep 1
  foreach port $missing {
    if { [regexp "\\m$port\\M" $command] } {
      set keep 0
    }
  }
  if { $keep } {
    puts -nonewline $stream $command
  }
  set command ""
}
close $stream

set ::clock_tree_built 1
read_sdc $::env(FORWARDED_SDC_COPY)
set_propagated_clock [all_clocks]

# The output loads that the constraints set reach the timer only once the
# parasitics are read again.
read_spef $::env(FORWARDED_SPEF)

# ARRIVALS
# Midway between the early and the late arrival of the clock's rising edge,
# or empty where the pin does not see it.
proc rising_arrival { pin clock } {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# PORT REGISTERS
# Found from the timed paths of the interface's ports, as in the flat timing,
# so that buffers and logic in between are passed. Macros and the partitions'
# views are no port registers.
proc port_registers { patterns } {
  set ends {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if { [llength $inputs] } {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
  }
  if { [llength $outputs] } {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 10] {
      lappend ends [get_property $path startpoint]
    }
  }
  set unique {}
  foreach pin $ends {
    if { [get_property $pin is_port] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] } {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      dict set unique [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $unique]
}

# REFERENCE PINS
# The delays of every port as the timer holds them, from the constraints
# written out again: for each port, the reference pin of each of its delays,
# or an empty name for a delay that counts from the clock alone.
proc delay_references { path } {
  write_sdc -digits 4 $path
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set references {}
  foreach line $lines {
    if { ![regexp {^set_(?:input|output)_delay .*\[get_ports \{([^\}]*)\}\]$} $line -> port] } {
      continue
    }
    set pin ""
    regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin
    dict lappend references $port $pin
  }
  return $references
}

# Driver of the port's net
proc port_driver { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# FORWARDED CLOCKS
# Each port's generated clock is named after the port. Its arrival is only
# worth reporting where the master clock reaches the port's driver, since a
# generated clock without a path from its master is timed at zero latency.
set master $::env(FORWARDED_MASTER)
if { $::env(FORWARDED_MODE) eq "func" } {
  set references [delay_references $::env(FORWARDED_SDC_WRITTEN)]
}
foreach {port patterns} $::env(FORWARDED_CLOCKS) {
  if { $port in $missing } {
    continue
  }
  set driver [port_driver $port]
  if { $driver eq "" || [rising_arrival $driver $master] eq "" } {
    puts "RESULT no_master $port $master"
    continue
  }
  set arrival [rising_arrival [get_ports $port] $port]
  if { $arrival eq "" } {
    puts "RESULT no_port_arrival $port"
    continue
  }
  puts "RESULT port $port $arrival [get_full_name $driver]"

  if { $::env(FORWARDED_MODE) ne "func" } {
    continue
  }
  set times {}
  foreach pin [port_registers $patterns] {
    set time [rising_arrival $pin $master]
    if { $time ne "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    puts "RESULT no_registers $port"
    continue
  }
  puts "RESULT registers $port [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]\
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]"

  # Every delay of the interface's ports must count from one reference pin.
  set found {}
  foreach interface_port [get_ports $patterns] {
    set name [get_full_name $interface_port]
    if { ![dict exists $references $name] } {
      dict set found "" 1
      continue
    }
    foreach pin [dict get $references $name] {
      dict set found $pin 1
    }
  }
  if { [dict exists $found ""] } {
    puts "RESULT no_reference $port"
    continue
  }
  if { [dict size $found] != 1 } {
    puts "RESULT several_references $port [dict size $found]"
    continue
  }
  set name [lindex [dict keys $found] 0]
  set pin [get_pins -quiet $name]
  set time [expr {[llength $pin] == 1 ? [rising_arrival $pin $master] : ""}]
  if { $time eq "" } {
    puts "RESULT reference_unclocked $port $name"
    continue
  }
  puts "RESULT reference $port $name $time"
}
puts "RESULT done"
