# ROOM AT THE FORWARDED CLOCK PINS
# Each forwarded clock's line ends beside its pin in a receiver, a trim stage
# and the port buffer, about 36 um of one row, which the clock tree step places
# after global placement. The rows beside the shot input pin, between the
# lower capture strip and the shot input region, were packed too tightly for
# a change there (run r34). Cells within 48 um of each pin are held to half
# density.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach port_name {core_clk_out core_clk_out_in} {
  set pin [[$block findBTerm $port_name] getBBox]
  set x [expr {[$pin xCenter] / $dbu}]
  set y [expr {[$pin yCenter] / $dbu}]
  create_blockage -region [list [expr {max($x - 48, [$core xMin] / $dbu)}] [expr {$y - 7.56}] \
    [expr {min($x + 48, [$core xMax] / $dbu)}] [expr {$y + 7.56}]] -max_density 50
}
