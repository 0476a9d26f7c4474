# CLOCK ROOT
# The scan mux, where the core clock tree starts, is fixed just north of the PLL
# halo above the PLL's clock output. It is placed after the rows are cut, in the
# orientation of its row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PLL_MASTER) } {
    set pll $inst
  }
}
set mux [$block findInst $::env(CLOCK_ROOT_INSTANCE)]
if { $mux eq "NULL" } {
  utl::error FLW 9821 "clock root $::env(CLOCK_ROOT_INSTANCE) not found"
}

set clock_output [[[$pll getMaster] findMTerm CLK_OUT] getBBox]
set target_x [expr {[[$pll getBBox] xMin] + [$clock_output xCenter]}]
set target_y [expr {[[$pll getBBox] yMax] + round(($::env(PLL_HALO) + 5.0) * $dbu)}]

set best ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $target_y || [$box xMin] > $target_x || [$box xMax] < $target_x } {
    continue
  }
  if { $best eq "" || [$box yMin] < [[$best getBBox] yMin] } {
    set best $row
  }
}
set site_width [[$best getSite] getWidth]
set row_box [$best getBBox]
set x [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site_width) * $site_width}]
$mux setOrient [$best getOrient]
$mux setLocation $x [$row_box yMin]
$mux setPlacementStatus FIRM
puts [format "clock root %s at %.2f %.2f %s" [$mux getName] \
  [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] [$best getOrient]]
