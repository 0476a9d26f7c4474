# PORT BUFFERS
# Timing-driven global placement takes buffers out of late paths, port
# buffers included: on the floorplan of run r34 it removed shot_out_ready's,
# and sign-off wants one on every port. A signal port left without its
# buffer gets one back at its pin, marked so that later repairs keep it. It
# is an X4, since repair may not size it: an X1 on shot_out_ready missed setup
# by 0.046 ns into the output queue's clock gates.
set block [ord::get_db_block]
set port_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]

proc is_buffer { inst } {
  return [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]
}

set restored {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" || [sta::pin_case_logic_value [sta::get_port_pin_error port $port]] ne "X" } {
    continue
  }
  set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  if { [llength $cells] == 0 || ([llength $cells] == 1 && [is_buffer [lindex $cells 0]]) } {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -location $location -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  lappend restored $name
}
puts "port buffers: [llength $restored] restored [join $restored]"

source $::env(FLOW_DIR)/rhc_top/input_region.tcl
