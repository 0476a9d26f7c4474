# PINS BY EDGE
# Shot input with its forwarded clock on the west edge at the shot buffer, the
# register port, clocks, resets and test pins on the north edge of the spine,
# and the corrected output with its forwarded clock on the notch's east wall.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {[$die xMax] / double($dbu)}]
set notch_y $die_height
foreach {x y} $::env(DIE_AREA) {
  if { $x > 0 && $x < $notch_x } { set notch_x $x }
  if { $y > 0 && $y < $notch_y } { set notch_y $y }
}
set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set spine_left [expr {[$partition getWidth] / double($dbu)}]
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set band_bottom [expr {$die_height - $sram_height - $::env(BUFFER_BAND)}]
set band_top [expr {$die_height - $sram_height}]
set corner 10

# The shot input pins face the shot buffer's logic band, so that their wires
# run straight into it rather than around the macros. The west forwarded clock
# stands among them.
set_io_pin_constraint -pin_names [get_ports {shot_in_* core_clk_out_in}] \
  -region left:[format %.2f $band_bottom]-[format %.2f $band_top]
set_io_pin_constraint -pin_names [get_ports {reg_* ref_clk core_rst_n ref_rst_n scan_* test_mode}] \
  -region top:[format %.2f [expr {$spine_left + $corner}]]-[format %.2f [expr {$notch_x - $corner}]]

# NOTCH WALL
# The pin placer knows only the four sides of the bounding box, so the pins on
# the notch's wall are fixed here, in bit order with the valid, the forwarded
# clock and the ready in the middle, centred on the wall.
set wall_pins {}
foreach bit [lsort -integer [lmap port [get_ports shot_out_data[*]] {
  regsub {.*\[([0-9]+)\]$} [get_name $port] {\1}
}]] {
  lappend wall_pins shot_out_data\[$bit\]
}
set half [expr {[llength $wall_pins] / 2}]
set wall_pins [concat [lrange $wall_pins 0 [expr {$half - 1}]] \
  shot_out_valid core_clk_out shot_out_ready [lrange $wall_pins $half end]]

# The router takes the notch for an obstruction, so each pin stands back from
# the wall by the Metal3 spacing rather than touching it.
set track 0.42
set pitch [expr {5 * $track}]
set pin_length 0.72
set wall_spacing [expr {[[[[ord::get_db] getTech] findLayer Metal3] getSpacing] / double($dbu)}]
set span [expr {([llength $wall_pins] - 1) * $pitch}]
set first_y [expr {round((($notch_y + $die_height) / 2 - $span / 2) / $track) * $track}]
set x [expr {$notch_x - $wall_spacing - $pin_length / 2}]
foreach name $wall_pins {
  place_pin -pin_name $name -layer Metal3 -location [list $x $first_y] -pin_size [list $pin_length 0.2]
  set first_y [expr {$first_y + $pitch}]
}
