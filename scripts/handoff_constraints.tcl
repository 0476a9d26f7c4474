foreach liberty $::env(CONSTRAINTS_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(CONSTRAINTS_NETLIST)
link_design $::env(CONSTRAINTS_DESIGN)

# Before the tree, port delays count from the clock's edge itself, so the
# written constraints carry every delay as a plain number on each port.
set ::clock_tree_built 0
read_sdc $::env(CONSTRAINTS_SDC)
write_sdc -digits 4 $::env(CONSTRAINTS_WRITTEN)

foreach port [get_ports *] {
  puts "RESULT port [get_full_name $port] [get_property $port direction]"
}
puts "RESULT done"
