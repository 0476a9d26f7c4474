# PINS
# Every pin is on the east edge, within the height of the logic band, so that
# the top reaches the partition from the spine. Mirrored copies then face the
# spine from the other side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set banks 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    incr banks
  }
}
set band_bottom [expr {[$core yMin] / double($dbu)}]
if { $banks == 4 } {
  set band_bottom [expr {$band_bottom + $macro_height + $::env(MACRO_ROWS_HALO_Y)}]
}
set band_top [expr {[$core yMax] / double($dbu) - $macro_height - $::env(MACRO_ROWS_HALO_Y)}]
set band_middle [expr {($band_bottom + $band_top) / 2}]

# Interfaces in order from south to north: the edge columns of the lower
# stripe, the shot command and its partial sum with the clock in the middle,
# then the edge columns of the higher stripe.
set lower [concat [get_ports edge_lo_*]]
set higher [concat [get_ports edge_hi_*]]
set middle [get_ports -quiet {cmd_* sum_* step_* cfg_* rst_n scan_* test_mode}]

set quarter [expr {($band_top - $band_bottom) / 4}]
set_io_pin_constraint -pin_names $lower \
  -region right:[format %.2f $band_bottom]-[format %.2f [expr {$band_bottom + $quarter}]]
set_io_pin_constraint -pin_names $middle \
  -region right:[format %.2f [expr {$band_bottom + $quarter}]]-[format %.2f [expr {$band_top - $quarter}]]
set_io_pin_constraint -pin_names $higher \
  -region right:[format %.2f [expr {$band_top - $quarter}]]-[format %.2f $band_top]

# The clock pin is fixed in the middle of the edge, where the top's tree ends.
set die [$block getDieArea]
place_pin -pin_name clk -layer Metal3 \
  -location [list [expr {[$die xMax] / double($dbu)}] $band_middle] -force_to_die_boundary
