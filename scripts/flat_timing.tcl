source [file join [file dirname [info script]] flat_design.tcl]

# SCAN ENABLE
# With a window given, scan_en is freed from the mode's case analysis and
# changes within it, counted from the rising edge at the port of each shift
# clock: scan_clk for chains 0 to 9 and ref_clk, in phase with it at the same
# period, for chain 10. Each flop is timed against its own clock's window, so
# the bounds on the crossings between the two clocks do not apply to scan_en.
set scan_en_window [expr {[info exists ::env(FLAT_SCAN_EN_WINDOW)] ? $::env(FLAT_SCAN_EN_WINDOW) : ""}]
if { $scan_en_window ne "" } {
  lassign $scan_en_window earliest latest
  set scan_en [get_ports scan_en]
  unset_case_analysis $scan_en
  foreach clock {scan_clk ref_clk} {
    set_input_delay -clock $clock -min $earliest -add_delay $scan_en
    set_input_delay -clock $clock -max $latest -add_delay $scan_en
  }
  set_false_path -from [get_clocks scan_clk] -through $scan_en -to [get_clocks ref_clk]
  set_false_path -from [get_clocks ref_clk] -through $scan_en -to [get_clocks scan_clk]
}

# SLACK
puts "RESULT setup [worst_slack -max] [total_negative_slack -max]"
puts "RESULT hold [worst_slack -min] [total_negative_slack -min]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLAT_REPORT)_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLAT_REPORT)_hold.rpt

if { $scan_en_window ne "" } {
  foreach {kind delay} {setup max hold min} {
    # One path a path group comes back; the worst of them is reported.
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts "RESULT scan_en_untimed $kind"
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if { [get_property $path slack] < [get_property $worst slack] } {
        set worst $path
      }
    }
    puts "RESULT scan_en_$kind [get_property $worst slack] [get_full_name [get_property $worst endpoint]]"
  }
  report_checks -from [get_ports scan_en] -path_delay min_max -format full_clock_expanded > $::env(FLAT_REPORT)_scan_en.rpt
}

# PORT REGISTERS
# The registers that capture an interface's inputs and launch its outputs,
# found from the timed paths so that buffers and repair cells in between are
# passed.
set interfaces {
  func {
    shot_input {shot_in_valid shot_in_ready shot_in_data[*]}
    corrected_output {shot_out_valid shot_out_ready shot_out_data[*]}
    register_port {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
  }
  shift {
    scan {scan_in[*] scan_out[*]}
  }
  scan_en {}
}

proc port_registers {ports} {
  set ends {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if { [llength $inputs] } {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_property $end endpoint]
    }
  }
  if { [llength $outputs] } {
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 10] {
      lappend ends [get_property $end startpoint]
    }
  }
  set clock_pins {}
  foreach pin $ends {
    if { ![get_property $pin is_port] } {
      lappend clock_pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    }
  }
  set unique {}
  foreach pin $clock_pins {
    dict set unique [get_full_name $pin] $pin
  }
  return [dict values $unique]
}

# Each register counts at the midpoint of the early and the late arrival of
# the rising clock edge, as the port budgets take it.
foreach {interface ports} [dict get $interfaces $::env(FLAT_MODE)] {
  set by_clock {}
  foreach pin [port_registers $ports] {
    set clock [join [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]] +]
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict lappend by_clock [expr {$clock eq "" ? "none" : $clock}] [list $pin $time]
  }
  if { ![dict size $by_clock] } {
    puts "RESULT no_port_registers $interface"
  }
  dict for {clock arrivals} $by_clock {
    set times [lmap entry $arrivals { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst {}
    set spread -1
    foreach entry $arrivals {
      lassign $entry pin time
      if { abs($time - $mean) > $spread } {
        set spread [expr {abs($time - $mean)}]
        set worst [get_full_name $pin]
      }
    }
    puts "RESULT spread $interface $clock [llength $times] $mean $spread $worst"
  }
}
puts "RESULT done"
