# SPARE GROUPS
# Groups of spare cells are laid over the level's own logic after global
# placement, and detailed placement legalizes them among it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# Repair adds buffers after this step, a few microns beyond the placed logic,
# so the groups are placed for a reach a margin short of the one checked.
set reach [expr {($::env(SPARE_REACH) - $::env(SPARE_MARGIN)) * $dbu}]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]

# Role, master and the inputs that the group's ties hold. The tiehi and the
# first tielo are spares themselves and stay unloaded.
set group_cells {
  flop   sg13g2_sdfrbpq_1 {D SCD SCE RESET_B}
  nand_0 sg13g2_nand2_1   {A B}
  nand_1 sg13g2_nand2_1   {A B}
  nand_2 sg13g2_nand2_1   {A B}
  nor_0  sg13g2_nor2_1    {A B}
  nor_1  sg13g2_nor2_1    {A B}
  a21oi  sg13g2_a21oi_1   {A1 A2 B1}
  o21ai  sg13g2_o21ai_1   {A1 A2 B1}
  mux    sg13g2_mux2_1    {A0 A1 S}
  xor    sg13g2_xor2_1    {A B}
  inv_1  sg13g2_inv_1     {A}
  inv_4  sg13g2_inv_4     {A}
  buf_2  sg13g2_buf_2     {A}
  buf_8  sg13g2_buf_8     {A}
  tiehi  sg13g2_tiehi     {}
  tielo  sg13g2_tielo     {}
  hold_0 sg13g2_tielo     {}
  hold_1 sg13g2_tielo     {}
  hold_2 sg13g2_tielo     {}
  hold_3 sg13g2_tielo     {}
}
set tie_fanout 8

# CORE CLOCK
# The flop joins the net that the tree builder starts from, so that it gets a
# leaf of the core tree like any other sink.
set clock_root $::env(SPARE_CLOCK_ROOT)
set port [$block findBTerm $clock_root]
if { $port ne "NULL" } {
  set clock_net [$port getNet]
} else {
  set clock_net "NULL"
  set root [$block findInst $clock_root]
  if { $root ne "NULL" } {
    foreach iterm [$root getITerms] {
      if { [$iterm isOutputSignal] } {
        set clock_net [$iterm getNet]
      }
    }
  }
}
if { $clock_net eq "NULL" } {
  utl::error FLW 9871 "spare cells: no core clock net at $clock_root"
}

# LOGIC CELLS
# Repair can leave a buffer over a macro or a blockage, which legalization
# will move out, so cells there are left out.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend macros [$blockage getBBox]
}

set logic {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" || [string match "spare_*" [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set covered 0
  foreach macro $macros {
    if { $x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax] } {
      set covered 1
      break
    }
  }
  if { !$covered } {
    lappend logic [list $x $y]
  }
}
if { [llength $logic] == 0 } {
  utl::error FLW 9872 "spare cells: the level has no logic cells"
}

# GROUP SHAPE
# Three lines of cells side by side, about 21 um wide and one row each.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set lines {}
set line {}
set line_width 0
set total_width 0
foreach {role master_name inputs} $group_cells {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 9873 "spare cells: no master $master_name"
  }
  incr total_width [$master getWidth]
}
set line_limit [expr {$total_width / 3 + 10 * $dbu}]
foreach {role master_name inputs} $group_cells {
  set width [[$db findMaster $master_name] getWidth]
  if { $line_width + $width > $line_limit } {
    lappend lines $line
    set line {}
    set line_width 0
  }
  lappend line [list $role $line_width]
  incr line_width $width
}
lappend lines $line
set group_width $line_limit
set group_height [expr {[llength $lines] * $row_height}]

proc group_distance { x y point width height } {
  lassign $point px py
  set dx [expr {max(0, abs($x - $px) - $width / 2)}]
  set dy [expr {max(0, abs($y - $py) - $height / 2)}]
  return [expr {$dx + $dy}]
}

# A centroid can fall on a macro between two stretches of logic, where
# legalization would carry the group hundreds of microns away, so the group
# takes the place of the member cell nearest the centroid.
proc centroid_cell { cells } {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr {$sum_x + [lindex $cell 0]}]
    set sum_y [expr {$sum_y + [lindex $cell 1]}]
  }
  set cx [expr {$sum_x / [llength $cells]}]
  set cy [expr {$sum_y / [llength $cells]}]
  set best ""
  foreach cell $cells {
    set distance [expr {abs([lindex $cell 0] - $cx) + abs([lindex $cell 1] - $cy)}]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance [lindex $cell 0] [lindex $cell 1]]
    }
  }
  return [lrange $best 1 2]
}

# LATTICE
# Lattice points 2 x 2 pitches apart in u = x + y and v = x - y are every other
# point of the square lattice, and their diamonds of one pitch tile the plane.
# Each cell goes to the point whose diamond holds it, and every point that
# holds cells moves to their centroid.
proc lattice_points { logic origin pitch } {
  lassign $origin x0 y0
  array set members {}
  foreach cell $logic {
    lassign $cell x y
    set a [expr {round(($x - $x0 + $y - $y0) / (2.0 * $pitch))}]
    set b [expr {round(($x - $x0 - $y + $y0) / (2.0 * $pitch))}]
    lappend members($a,$b) $cell
  }
  set points {}
  foreach key [lsort -dictionary [array names members]] {
    lappend points [centroid_cell $members($key)]
  }
  return $points
}

# EXTRA GROUPS
# A cell left out of reach by the moved points gets a group at the centroid of
# the cells out of reach within one reach of it, taken as above. That place
# lies within the reach of the cell, so every round brings one more cell in.
proc extra_points { logic points reach width height } {
  set added {}
  while { 1 } {
    set outside {}
    set worst ""
    set farthest 0
    foreach cell $logic {
      lassign $cell x y
      set nearest ""
      foreach point [concat $points $added] {
        set distance [group_distance $x $y $point $width $height]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
      if { $nearest > $reach } {
        lappend outside $cell
        if { $worst eq "" || $nearest > [lindex $worst 0] } {
          set worst [list $nearest $x $y]
        }
      }
    }
    if { $worst eq "" } {
      return [list $added $farthest]
    }
    lassign $worst distance wx wy
    set near {}
    foreach cell $outside {
      lassign $cell x y
      if { abs($x - $wx) + abs($y - $wy) <= $reach } {
        lappend near $cell
      }
    }
    set point [centroid_cell $near]
    if { [group_distance $wx $wy $point $width $height] > $reach } {
      utl::error FLW 9875 "spare cells: no group reaches the cell at $wx $wy"
    }
    lappend added $point
  }
}

# LATTICE OFFSET
# The lattice is tried at offsets of a quarter pitch in x and y, and the one
# that needs the fewest groups in all is taken. Along a band as narrow as the
# partition's, the offset decided between 19 and 21 groups.
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set best ""
for { set i 0 } { $i < 4 } { incr i } {
  for { set j 0 } { $j < 8 } { incr j } {
    set origin [list [expr {$x0 + $i * $pitch / 4}] [expr {$y0 + $j * $pitch / 4}]]
    set lattice [lattice_points $logic $origin $pitch]
    lassign [extra_points $logic $lattice $reach $group_width $group_height] added farthest
    set count [expr {[llength $lattice] + [llength $added]}]
    if { $best eq "" || $count < [lindex $best 0] } {
      set best [list $count $lattice $added $farthest]
    }
  }
}
lassign $best count lattice added farthest
set points [concat $lattice $added]
set lattice_groups [llength $lattice]

# GROUPS
set tie_nets 0
set group 0
foreach point $points {
  lassign $point px py
  set left [expr {$px - $group_width / 2}]
  set left [expr {$x0 + (($left - $x0) / $site_width) * $site_width}]
  set bottom [expr {$py - $group_height / 2}]
  set bottom [expr {$y0 + (($bottom - $y0) / $row_height) * $row_height}]

  # Only a region's own cells may be placed in it, so a group that lands in
  # one joins it and is kept inside its box.
  set region_group ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax] } {
        set region_group [lindex [$region getGroups] 0]
        set left [expr {min(max($left, [$box xMin]), [$box xMax] - $group_width)}]
        set bottom [expr {min(max($bottom, [$box yMin]), [$box yMax] - $group_height)}]
        set bottom [expr {$y0 + (($bottom - $y0 + $row_height - 1) / $row_height) * $row_height}]
      }
    }
  }
  set offsets {}
  set line_index 0
  foreach line $lines {
    foreach entry $line {
      lassign $entry role offset
      dict set offsets $role [list [expr {$left + $offset}] [expr {$bottom + $line_index * $row_height}]]
    }
    incr line_index
  }

  set loads {}
  set holds {}
  set held {}
  set held_nets {}
  foreach {role master_name inputs} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_$role"]
    lassign [dict get $offsets $role] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if { $region_group ne "" } {
      $region_group addInst $inst
    }
    foreach pin $inputs {
      lappend loads [$inst findITerm $pin]
    }
    if { [string match "hold_*" $role] } {
      lappend holds $inst
    }
    if { $role eq "flop" } {
      [$inst findITerm CLK] connect $clock_net
    } else {
      lappend held $inst
    }
  }

  # Each hold tie takes at most the Liberty fanout limit of inputs.
  set index 0
  foreach tie $holds {
    set chunk [lrange $loads [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]]
    if { [llength $chunk] == 0 } {
      break
    }
    set net [odb::dbNet_create $block "spare_${group}_low_$index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm $chunk {
      $iterm connect $net
    }
    lappend held_nets $net
    incr tie_nets
    incr index
  }
  if { [llength $loads] > [llength $holds] * $tie_fanout } {
    utl::error FLW 9874 "spare cells: [llength $loads] inputs exceed the group's ties"
  }

  # Gates and ties are held once they are wired, as the database refuses to
  # connect a held cell. The flop stays free for the tree builder.
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  incr group
}
global_connect

puts [format "spare cells: %d groups (%d on the lattice, %d added), %d cells, %d tie nets, beside %d logic cells" \
  $group $lattice_groups [expr {$group - $lattice_groups}] [expr {$group * [llength $group_cells] / 3}] \
  $tie_nets [llength $logic]]
puts [format "spare cells: farthest logic cell %.1f um from a group, placed for %.0f um" \
  [expr {$farthest / double($dbu)}] [expr {$reach / double($dbu)}]]
