# SPARE GROUPS
# Groups of spare cells are fixed in the level's own logic after the first
# global placement, ahead of the scan stitch, so that the stitch takes their
# flops into the chains and the later placement legalizes the logic around
# them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Repair adds buffers beyond the logic placed here, so the groups cover a
# margin short of the reach that the final layout is checked against.
set cover_reach [expr {$::env(SPARE_REACH) - $::env(SPARE_MARGIN)}]
set grid [expr {round($::env(SPARE_GRID) * $dbu)}]

# Role, master and the inputs held low. The strong cell alternates between
# groups. Tie cells and tie nets must not share a name, or the timer reads an
# extracted net's nodes as pins of the cell.
set group_cells {
  tielo_0 sg13g2_tielo    {}
  flop   sg13g2_sdfrbpq_1 {D}
  tiehi  sg13g2_tiehi     {}
  nand_0 sg13g2_nand2_1   {A B}
  nand_1 sg13g2_nand2_1   {A B}
  nor_0  sg13g2_nor2_1    {A B}
  nor_1  sg13g2_nor2_1    {A B}
  tielo_1 sg13g2_tielo    {}
  a21oi  sg13g2_a21oi_1   {A1 A2 B1}
  o21ai  sg13g2_o21ai_1   {A1 A2 B1}
  mux    sg13g2_mux2_1    {A0 A1 S}
  xor    sg13g2_xor2_1    {A B}
  tielo_2 sg13g2_tielo    {}
  inv_1  sg13g2_inv_1     {A}
  buf_2  sg13g2_buf_2     {A}
  strong {}               {A}
}
set strong_masters {sg13g2_inv_4 sg13g2_buf_8}
set tie_fanout 8

# CORE CLOCK
# The flop's clock pin goes on the net that the tree builder starts from.
set clock_root $::env(SPARE_CLOCK_ROOT)
set port [$block findBTerm $clock_root]
set clock_net "NULL"
if { $port ne "NULL" } {
  set clock_net [$port getNet]
} elseif { [set root [$block findInst $clock_root]] ne "NULL" } {
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] } {
      set clock_net [$iterm getNet]
    }
  }
}
if { $clock_net eq "NULL" } {
  utl::error FLW 9871 "spare cells: no core clock net at $clock_root"
}

# GROUP WIDTH
# Reach is counted from the narrower group and room is taken for the wider.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set fixed_width 0
foreach {role master_name inputs} $group_cells {
  if { $role ne "strong" } {
    incr fixed_width [[$db findMaster $master_name] getWidth]
  }
}
set strong_widths [lmap master_name $strong_masters { [$db findMaster $master_name] getWidth }]
set narrow_width [expr {$fixed_width + [tcl::mathfunc::min {*}$strong_widths]}]
set wide_width [expr {$fixed_width + [tcl::mathfunc::max {*}$strong_widths]}]

# OBSTACLES
set obstacles {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock] } {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
proc overlaps { box x0 y0 x1 y1 } {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# LOGIC CELLS
# Cells that global placement left over a macro or a blockage will be moved
# out, so they are not counted.
set logic {}
set left_x ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set covered 0
  foreach obstacle $obstacles {
    if { [overlaps $obstacle $x $y [expr {$x + 1}] [expr {$y + 1}]] } {
      set covered 1
      break
    }
  }
  if { $covered } {
    continue
  }
  lappend logic [list $x $y]
  if { $left_x eq "" } {
    lassign [list $x $x $y $y] left_x right_x bottom_y top_y
  }
  set left_x [expr {min($left_x, $x)}]
  set right_x [expr {max($right_x, $x)}]
  set bottom_y [expr {min($bottom_y, $y)}]
  set top_y [expr {max($top_y, $y)}]
}
if { [llength $logic] == 0 } {
  utl::error FLW 9872 "spare cells: the level has no placed logic cells"
}

# FREE ROWS
# The pins are not placed yet, and the cells at the pins will later spread
# along the pin edge beyond the logic placed here. Every free row is covered
# as well, at points of the grid, for the logic that may come to it.
set core [$block getCoreArea]
set row_points 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yCenter]
  if { ([$row_box yMin] - [$core yMin]) % $grid >= [$row_box dy] } {
    continue
  }
  set first [expr {[$core xMin] + (([$row_box xMin] - [$core xMin] + $grid - 1) / $grid) * $grid}]
  for { set x $first } { $x <= [$row_box xMax] } { incr x $grid } {
    set covered 0
    foreach obstacle $obstacles {
      if { [overlaps $obstacle $x $y [expr {$x + 1}] [expr {$y + 1}]] } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      lappend logic [list $x $y]
      incr row_points
      set left_x [expr {min($left_x, $x)}]
      set right_x [expr {max($right_x, $x)}]
      set bottom_y [expr {min($bottom_y, $y)}]
      set top_y [expr {max($top_y, $y)}]
    }
  }
}

# SITES
# A candidate group lies on one row at a point of the grid, on rows clear of
# macros, blockages and fixed cells. Inside a region it must fit the region's
# box and joins it.
set sites {}
set seen [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_y [$row_box yMin]
  set first [expr {int(ceil(double(max($left_x, [$row_box xMin]) - [$core xMin]) / $grid))}]
  if { $row_y + $row_height / 2 < $bottom_y - $grid || $row_y + $row_height / 2 > $top_y + $grid } {
    continue
  }
  set middle [expr {$row_y + $row_height / 2}]
  set line [expr {round(double($middle - [$core yMin]) / $grid) * $grid + [$core yMin]}]
  if { $line < $row_y || $line >= $row_y + $row_height } {
    continue
  }
  for { set x [expr {[$core xMin] + $first * $grid}] } { $x <= min($right_x, [$row_box xMax]) } { incr x $grid } {
    set left [expr {$x - $wide_width / 2}]
    set left [expr {[$row_box xMin] + (($left - [$row_box xMin]) / $site_width) * $site_width}]
    set left [expr {min($left, [$row_box xMax] - $wide_width)}]
    set left [expr {[$row_box xMin] + (($left - [$row_box xMin]) / $site_width) * $site_width}]
    if { $left < [$row_box xMin] } {
      continue
    }
    set right [expr {$left + $wide_width}]
    set top [expr {$row_y + $row_height}]
    if { [dict exists $seen $left,$row_y] } {
      continue
    }
    dict set seen $left,$row_y 1
    set clear 1
    foreach obstacle $obstacles {
      if { [overlaps $obstacle $left $row_y $right $top] } {
        set clear 0
        break
      }
    }
    set joined ""
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if { [overlaps $box $left $row_y $right $top] } {
          if { $left >= [$box xMin] && $right <= [$box xMax] && $row_y >= [$box yMin] && $top <= [$box yMax] } {
            set joined $region
          } else {
            set clear 0
          }
        }
      }
    }
    if { $clear } {
      lappend sites [list $left $row_y $right $top [$row getOrient] $joined]
    }
  }
}
if { [llength $sites] == 0 } {
  utl::error FLW 9873 "spare cells: no free row for a group"
}

# GREEDY COVER
set work_dir [expr {[info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : "."}]
set cells_file [file join $work_dir spare_cells.txt]
set sites_file [file join $work_dir spare_sites.txt]
set stream [open $cells_file w]
foreach cell $logic {
  puts $stream [format "%.3f %.3f" {*}[lmap value $cell { expr {$value / double($dbu)} }]]
}
close $stream
set stream [open $sites_file w]
foreach site $sites {
  lassign $site left bottom right top
  puts $stream [format "%.3f %.3f %.3f %.3f %.3f" [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {($left + $narrow_width) / double($dbu)}] [expr {$top / double($dbu)}] [expr {$right / double($dbu)}]]
}
close $stream
if { [catch { exec python3 $::env(FLOW_DIR)/../scripts/spare_cover --cells $cells_file --sites $sites_file \
    --reach $cover_reach --limit $::env(SPARE_REACH) } cover] } {
  utl::error FLW 9874 "spare cells: $cover"
}
set chosen {}
foreach line [split $cover "\n"] {
  switch [lindex $line 0] {
    farthest { lassign $line - farthest worst_x worst_y }
    stranded { set stranded [lindex $line 1] }
    site { lappend chosen [lindex $sites [lindex $line 1]] }
  }
}

# GROUPS
set group 0
set joined_groups 0
foreach site $chosen {
  lassign $site left bottom right top orient region
  set region_group [expr {$region ne "" ? [lindex [$region getGroups] 0] : ""}]
  if { $region ne "" } {
    incr joined_groups
  }
  set x $left
  set loads {}
  set lows {}
  set held {}
  foreach {role master_name inputs} $group_cells {
    if { $role eq "strong" } {
      set master_name [lindex $strong_masters [expr {$group % 2}]]
      set role [string range $master_name 7 end]
    }
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${group}_$role"]
    $inst setOrient $orient
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    if { $region_group ne "" } {
      $region_group addInst $inst
    }
    foreach pin $inputs {
      lappend loads [$inst findITerm $pin]
    }
    switch -glob $role {
      tielo_* { lappend lows $inst }
      tiehi { set high $inst }
      flop { set flop $inst }
    }
    if { $role ne "flop" } {
      lappend held $inst
    }
  }

  # TIE NETS
  set nets {}
  set high_net [odb::dbNet_create $block "spare_${group}_high"]
  [$high findITerm L_HI] connect $high_net
  [$flop findITerm RESET_B] connect $high_net
  lappend nets $high_net
  foreach tie $lows index {0 1 2} {
    set net [odb::dbNet_create $block "spare_${group}_low_$index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $loads [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend nets $net
  }
  if { [llength $loads] > [llength $lows] * $tie_fanout } {
    utl::error FLW 9875 "spare cells: [llength $loads] low inputs exceed the group's ties"
  }
  [$flop findITerm CLK] connect $clock_net

  # The database refuses to connect a dont_touch cell, so gates and ties are
  # held only once they are wired. The flop stays free for the stitch and the
  # tree builder.
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  incr group
}
global_connect

set cells [expr {$group * [llength $group_cells] / 3}]
set logic_cells [expr {[llength $logic] - $row_points}]
puts [format "spare cells: %d groups (%d in regions), %d cells beside %d logic cells, %.1f%%" \
  $group $joined_groups $cells $logic_cells [expr {100.0 * $cells / ($cells + $logic_cells)}]]
puts [format "spare cells: farthest logic cell %.1f um from a group at %.1f %.1f, covered for %.0f um of %.0f" \
  $farthest $worst_x $worst_y $cover_reach $::env(SPARE_REACH)]
puts "spare cells: $stranded logic cells out of every free row's cover, covered within $::env(SPARE_REACH) um"
