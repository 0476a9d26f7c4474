# PINS BY EDGE
# Shot input with its forwarded clock on the outer edge at the shot buffer, the
# register port, clocks, resets and test pins on the north edge of the spine,
# and the corrected output with its forwarded clock on the notch's wall, which
# faces east with the notch at the north-east and west with it at the
# north-west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set die_width [expr {[$die xMax] / double($dbu)}]
set wall_x $die_width
set notch_y $die_height
foreach {x y} $::env(DIE_AREA) {
  if { $x > 0 && $x < $wall_x } { set wall_x $x }
  if { $y > 0 && $y < $notch_y } { set notch_y $y }
}
set mirrored [expr {$::env(NOTCH_CORNER) eq "nw"}]
set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set spine_left [expr {[$partition getWidth] / double($dbu)}]
set spine_right [expr {$die_width - $spine_left}]
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set band_bottom [expr {$die_height - $sram_height - $::env(BUFFER_BAND)}]
set band_top [expr {$die_height - $sram_height}]
set corner 10

# The shot input pins face the shot buffer's logic band, so that their wires
# run straight into it rather than around the macros. Their forwarded clock
# stands among them.
set_io_pin_constraint -pin_names [get_ports {shot_in_* core_clk_out_in}] \
  -region [expr {$mirrored ? "right" : "left"}]:[format %.2f $band_bottom]-[format %.2f $band_top]
set_io_pin_constraint -pin_names [get_ports {reg_* ref_clk core_rst_n ref_rst_n scan_* test_mode}] \
  -region top:[format %.2f [expr {$spine_left + $corner}]]-[format %.2f [expr {$spine_right - $corner}]]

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
set inward [expr {$wall_spacing + $pin_length / 2}]
set x [expr {$mirrored ? $wall_x + $inward : $wall_x - $inward}]
foreach name $wall_pins {
  place_pin -pin_name $name -layer Metal3 -location [list $x $first_y] -pin_size [list $pin_length 0.2]
  set first_y [expr {$first_y + $pitch}]
}
