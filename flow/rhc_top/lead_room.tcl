# ROOM FOR THE INPUT LEAD'S PORT BUFFER
# The lead trim on the routed layout may size core_clk_out_in's port buffer
# up to sg13g2_buf_16, 12 um wide, and frees only the fillers within 12 um of
# it. The rows beside the pin, between the lower capture strip and the shot
# input region, were packed too tightly for that and the trim failed (run
# r34). Cells within 48 um of the pin are held to half density.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pin [[$block findBTerm core_clk_out_in] getBBox]
set x [expr {[$pin xCenter] / $dbu}]
set y [expr {[$pin yCenter] / $dbu}]
set die_width [expr {[[$block getDieArea] xMax] / $dbu}]
create_blockage -region [list [expr {max($x - 48, 0)}] [expr {$y - 7.56}] [expr {min($x + 48, $die_width)}] [expr {$y + 7.56}]] \
  -max_density 50
