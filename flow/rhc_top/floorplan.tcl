# OUTLINE FIGURES
# The die is the L-shaped polygon of the configuration. Its bounding box and the
# foot of the notch come from the polygon; everything else is placed from the
# sizes of the partition and macro masters. Positions below are worked out for
# a notch at the north-east and mirrored about the vertical axis for one at the
# north-west.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set wall_x $die_width
set notch_y $die_height
foreach {x y} $::env(DIE_AREA) {
  if { $x > 0 && $x < $wall_x } { set wall_x $x }
  if { $y > 0 && $y < $notch_y } { set notch_y $y }
}
set mirrored [expr {$::env(NOTCH_CORNER) eq "nw"}]
set has_top_right 0
foreach {x y} $::env(DIE_AREA) {
  if { $x == $die_width && $y == $die_height } { set has_top_right 1 }
}
if { $has_top_right != $mirrored } {
  utl::error FLW 9813 "NOTCH_CORNER $::env(NOTCH_CORNER) does not match the die polygon $::env(DIE_AREA)"
}
set notch_x [expr {$mirrored ? $die_width - $wall_x : $wall_x}]

set partition [$db findMaster $::env(PARTITION_MASTER)]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set sram [$db findMaster $::env(SRAM_MASTER)]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set pll [$db findMaster $::env(PLL_MASTER)]
set pll_width [microns [$pll getWidth]]
set pll_height [microns [$pll getHeight]]
set channel $::env(CHANNEL_WIDTH)
set spine_left $partition_width
set spine_right $notch_x

proc instances_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_fixed { name x y orientation } {
  global mirrored die_width
  if { $mirrored } {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set x [expr {$die_width - $x - [microns [$master getWidth]]}]
    set orientation [dict get {R0 MY MY R0 MX R180 R180 MX} $orientation]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "%-44s at %8.2f %8.2f %s" $name $x $y $orientation]
}

# A box of the north-east layout where it falls in this one.
proc mirror_box { box } {
  global mirrored die_width
  lassign $box left bottom right top
  if { $mirrored } {
    return [list [expr {$die_width - $right}] $bottom [expr {$die_width - $left}] $top]
  }
  return $box
}

# PARTITIONS
# Column order 0, 1 under the shot buffer and 2, 3 under the notch, each with
# its pin edge against the spine, so the column east of the spine is mirrored.
set partitions [instances_of $::env(PARTITION_MASTER)]
if { [llength $partitions] != 4 } {
  utl::error FLW 9811 "expected four partitions, found [llength $partitions]: $partitions"
}
set upper_y [expr {$partition_height + $channel}]
foreach name $partitions place [list \
  [list 0 0 R0] \
  [list 0 $upper_y R0] \
  [list $spine_right $upper_y MY] \
  [list $spine_right 0 MY]] {
  place_fixed $name {*}$place
}

# SHOT BUFFER
# Four macros above partition 1, in two rows facing each other across the
# buffer's logic band: upper row R0 with its pins down, lower row MX with its
# pins up, west to east in macro order. The shot input pins face the band.
set buffers [instances_of $::env(SRAM_MASTER)]
if { [llength $buffers] != 4 } {
  utl::error FLW 9812 "expected four shot buffer macros, found [llength $buffers]: $buffers"
}
set buffer_bottom [expr {$upper_y + $partition_height + $channel}]
set buffer_top [expr {$die_height - $sram_height}]
set west_x 0
set east_x [expr {$partition_width - $sram_width}]
foreach name $buffers place [list \
  [list $west_x $buffer_top R0] \
  [list $east_x $buffer_top R0] \
  [list $west_x $buffer_bottom MX] \
  [list $east_x $buffer_bottom MX]] {
  place_fixed $name {*}$place
}

source $::env(FLOW_DIR)/capture_regions.tcl
foreach name $buffers {
  capture_region $name $::env(CAPTURE_DEPTH)
}

# SHOT INPUT REGISTER
# The input delay leaves little of the cycle, so the cells that the shot input
# ports drive, and the registers that those cells load, are kept at the outer
# end of the buffer's band beside the pins.
set inputs {}
foreach port [$block getBTerms] {
  if { ![string match "shot_in_*" [$port getName]] || [$port getIoType] ne "INPUT" } {
    continue
  }
  foreach sink [[$port getNet] getITerms] {
    set inst [$sink getInst]
    lappend inputs $inst
    # A register on the pin is the port register itself, and its loads stay
    # beside the logic that they feed.
    if { [[$inst getMaster] isSequential] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { [[$load getInst] isBlock] || ![$load isInputSignal] } {
          continue
        }
        if { [[[$load getInst] getMaster] isSequential] } {
          lappend inputs [$load getInst]
        }
      }
    }
  }
}
# The region lies between the two capture strips, since regions must not
# overlap, and keeps INPUT_REGION_GAP of rows free beside each strip. It is a
# fence, and the cells that drive the pins of macros 0 and 2 under it (write
# data, its hold buffers, the ties of the mask and test pins) were packed
# against its east edge, with all their wires crossing that edge (run r34).
# Its edges lie on row boundaries. The strips' edges do not, and a row that a
# region edge cuts holds no cell outside the region, so the gap is counted in
# whole rows from the first free row beside each strip.
set first_row [lindex [$block getRows] 0]
set row_y [microns [lindex [$first_row getOrigin] 1]]
set row_height [microns [[$first_row getSite] getHeight]]
set gap [expr {ceil($::env(INPUT_REGION_GAP) / $row_height - 1e-6) * $row_height}]
set strip_top [expr {$buffer_bottom + $sram_height + $::env(CAPTURE_DEPTH)}]
set strip_bottom [expr {$buffer_top - $::env(CAPTURE_DEPTH)}]
set input_bottom [expr {$row_y + ceil(($strip_top - $row_y) / $row_height - 1e-6) * $row_height + $gap}]
set input_top [expr {$row_y + floor(($strip_bottom - $row_y) / $row_height + 1e-6) * $row_height - $gap}]
set dbu_box [lmap value [mirror_box [list 0 $input_bottom $::env(INPUT_REGION_WIDTH) $input_top]] {
  expr {round($value * $dbu)}
}]
set region [odb::dbRegion_create $block shot_input]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$dbu_box
set group [odb::dbGroup_create $region shot_input]
foreach inst [lsort -unique $inputs] {
  $group addInst $inst
}
puts [format "shot input region: %d cells, y %.2f to %.2f" [llength [lsort -unique $inputs]] $input_bottom $input_top]

# OUTPUT QUEUE
# The queue's control, its entries' clock gates and the output port registers
# are kept beside the notch wall's pins, in the half of the spine next to the
# wall. Left free, the placer moved the queue to the spine's south end, a
# millimetre from its pins, and shot_out_ready's path into the entries' clock
# gates missed by 0.36 ns after the tree (run r43). The entries' own registers
# (time stamps from release 1.6) stay free: held in the spine's north end with
# the rest, they closed it to the band's wires. The region is as tall as its cells need at
# OUTPUT_REGION_DENSITY, in whole rows centred on the wall.
set queue {}
set queue_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match "u_out_queue.*" $name] || [string match "u_out_queue.g_entry*.time_stamp*" $name] } {
    continue
  }
  lappend queue $inst
  set master [$inst getMaster]
  set queue_area [expr {$queue_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set half_spine [expr {($spine_right - $spine_left) / 2}]
set queue_height [expr {ceil($queue_area / $half_spine / $::env(OUTPUT_REGION_DENSITY) / $row_height) * $row_height}]
set wall_middle [expr {($notch_y + $die_height) / 2}]
set queue_bottom [expr {$row_y + round(($wall_middle - $queue_height / 2 - $row_y) / $row_height) * $row_height}]
set queue_bottom [expr {min($queue_bottom, $row_y + floor(($die_height - $queue_height - $row_y) / $row_height + 1e-6) * $row_height)}]
set queue_box [mirror_box [list [expr {$spine_left + $half_spine}] $queue_bottom $spine_right \
  [expr {$queue_bottom + $queue_height}]]]
set region [odb::dbRegion_create $block output_queue]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $queue_box { expr {round($value * $dbu)} }]
set group [odb::dbGroup_create $region output_queue]
foreach inst $queue {
  $group addInst $inst
}
puts [format "output queue region: %d cells, %.0f um2, %s" [llength $queue] $queue_area $queue_box]

# PLL
# At the south end of the spine, abutting the south edge, pins facing north.
set plls [instances_of $::env(PLL_MASTER)]
set pll_x [expr {$spine_left + round(($notch_x - $spine_left - $pll_width) / 2 / 0.48) * 0.48}]
# The spine lies at the same place in both outlines, so the PLL is not mirrored.
place_macro -macro_name [lindex $plls 0] -location [list $pll_x 0] -orientation R0 -exact

# PLL HALO
# No cell and no signal wire within the halo. Its south, west and east sides
# are closed on every signal layer. The north side is closed too, but for a
# Metal2 corridor straight above each of the PLL's pins, which lie on Metal2
# along its north edge.
set halo $::env(PLL_HALO)
set halo_box [list [expr {$pll_x - $halo}] 0 [expr {$pll_x + $pll_width + $halo}] [expr {$pll_height + $halo}]]

# The halo's east side fell halfway across a column of gcells, whose tracks
# it closed while cells in the column's other half still reached for them: 16
# tracks of global routing overflow there (run r34). Cells are therefore kept
# out to the next gcell boundary on the west and east sides.
set gcell 7.2 ;# global routing gcell, 15 Metal2 pitches
lassign $halo_box halo_left halo_bottom halo_right halo_top
create_blockage -region [list [expr {floor($halo_left / $gcell) * $gcell}] 0 \
  [expr {ceil($halo_right / $gcell) * $gcell}] $halo_top]

# The 47 um pockets between the halo and the partitions beside it are left
# empty too. Cells there reach the rest of the spine only through the pocket's
# mouth, and the partition links placed in one filled its vertical tracks: 19
# tracks of global routing overflow in rhc_top_nw (run r43).
create_blockage -region [list $spine_left 0 [expr {floor($halo_left / $gcell) * $gcell}] $halo_top]
create_blockage -region [list [expr {ceil($halo_right / $gcell) * $gcell}] 0 $spine_right $halo_top]

proc block_routing { layer_name box } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set scaled [lmap value $box { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }]
  odb::dbObstruction_create [ord::get_db_block] $layer {*}$scaled
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set pin_strip_bottom $pll_height
foreach layer_name $signal_layers {
  block_routing $layer_name [list $halo_left 0 $pll_x $halo_top]
  block_routing $layer_name [list [expr {$pll_x + $pll_width}] 0 $halo_right $halo_top]
  if { $layer_name ne "Metal2" } {
    block_routing $layer_name [list $pll_x $pin_strip_bottom [expr {$pll_x + $pll_width}] $halo_top]
  }
}

set corridor 0.74
set pin_centers {}
foreach mterm [$pll getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  lappend pin_centers [expr {$pll_x + [microns [[$mterm getBBox] xCenter]]}]
}
set left $pll_x
foreach center [lsort -real $pin_centers] {
  block_routing Metal2 [list $left $pin_strip_bottom [expr {$center - $corridor}] $halo_top]
  set left [expr {$center + $corridor}]
}
block_routing Metal2 [list $left $pin_strip_bottom [expr {$pll_x + $pll_width}] $halo_top]

# PLAIN CHANNELS
# The channels between partitions 0 and 1, 3 and 2, and between partition 1 and
# the shot buffer carry no cells.
create_blockage -region [mirror_box [list 0 $partition_height $partition_width $upper_y]]
create_blockage -region [mirror_box [list $spine_right $partition_height $die_width $upper_y]]
create_blockage -region [mirror_box [list 0 [expr {$upper_y + $partition_height}] $partition_width $buffer_bottom]]
