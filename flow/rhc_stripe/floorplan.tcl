# BANK MACROS
# Four banks sit in two rows along the core's top and bottom edges, with their
# pin edges (the bottom edge in R0) facing the logic band between them. Upper
# row R0, lower row MX; west to east in bank order. Two banks take the upper
# row alone, with the band below them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if { [llength $banks] ni {2 4} } {
  utl::error FLW 9801 "expected two or four bank macros, found [llength $banks]: $banks"
}

set macro [[$block findInst [lindex $banks 0]] getMaster]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]

# A gap between the two macros of a row keeps their edge supply straps apart
# and gives the band a vertical routing channel.
set macro_gap $::env(MACRO_GAP)
set west_x $core_left
set east_x [expr {$core_left + $macro_width + $macro_gap}]
set upper_y [expr {$core_top - $macro_height}]
set lower_y $core_bottom

set places [list \
  [list $west_x $upper_y R0] \
  [list $east_x $upper_y R0] \
  [list $west_x $lower_y MX] \
  [list $east_x $lower_y MX]]

foreach bank $banks place [lrange $places 0 [expr {[llength $banks] - 1}]] {
  lassign $place x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
  puts [format "bank %-40s at %8.2f %8.2f %s" $bank $x $y $orientation]
}

# With one row of banks the pin strip beside them lies above the band, out of
# the spare groups' reach from it, and no logic needs it, so it is blocked.
if { [llength $banks] == 2 } {
  set core_right [expr {[$core xMax] / double($dbu)}]
  set strip_left [expr {$east_x + $macro_width}]
  set strip_bottom [expr {$upper_y - $::env(MACRO_ROWS_HALO_Y)}]
  odb::dbBlockage_create $block [expr {round($strip_left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [$core xMax] [$core yMax]
  puts [format "pin strip beside the banks blocked: %.2f to %.2f, %.2f to %.2f" \
    $strip_left $core_right $strip_bottom $core_top]
}

source $::env(FLOW_DIR)/capture_regions.tcl
foreach bank $banks {
  capture_region $bank $::env(CAPTURE_DEPTH)
}
