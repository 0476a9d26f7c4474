source [file join [file dirname [info script]] flat_design.tcl]

# WHOLE DESIGN
puts "RESULT setup [worst_slack -max] [total_negative_slack -max]"
puts "RESULT hold [worst_slack -min] [total_negative_slack -min]"

# ACROSS THE PARTITION BOUNDARY
# Every path through a pin of a partition copy, so from the top or another
# copy into a partition, or out of one.
set boundary [get_pins -of_objects [get_cells $::env(FLAT_PARTITION_INSTANCES)]]
foreach {check delay} {setup max hold min} {
  set worst ""
  set failing 0
  foreach path [find_timing_paths -through $boundary -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      incr failing
    }
  }
  if { $worst eq "" } {
    puts "RESULT no_boundary_paths $check"
  } else {
    puts "RESULT boundary_$check $worst $failing"
  }
  report_checks -through $boundary -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(FLAT_REPORT)_$check.rpt
}
puts "RESULT done"
