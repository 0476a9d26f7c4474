# READ CAPTURE BY PIN
# Each cell on an SRAM's read data is moved to the x of its own A_DOUT pin, in
# the row next to the macro's pin edge, before legalization. Its wire is then
# a few microns long, where anywhere along the capture strip it could run the
# macro's whole width and need buffers.
set block [ord::get_db_block]
# The stage's hooks see few of the flow's variables, so the SRAMs are known
# by their read data pins.
proc read_macros { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm {A_DOUT[0]}] ne "NULL" } {
      lappend found $inst
    }
  }
  return $found
}

# The two rows next to the macro's pin edge (below it in R0 and MY, above it in
# MX and R180), nearest first. Sixty-four scan flops are wider than the macro, so
# even bits take the first row and odd bits the second.
proc pin_edge_rows { macro } {
  set box [$macro getBBox]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } {
      continue
    }
    if { [$macro getOrient] in {MX R180} } {
      if { [$row_box yMin] >= [$box yMax] } {
        lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] [$row_box yMin]]
      }
    } elseif { [$row_box yMax] <= [$box yMin] } {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] [$row_box yMin]]
    }
  }
  set rows [lsort -unique -real -index 0 $rows]
  if { [llength $rows] < 2 } {
    utl::error FLW 9861 "fewer than two rows beside the pin edge of [$macro getName]"
  }
  return [list [lindex $rows 0 1] [lindex $rows 1 1]]
}

# Buffers that placement repair put on a read net, where the flop sat far from
# its pin, go first. An empty list would strip every buffer, the clock tree's too.
set buffers {}
foreach macro [read_macros] {
  foreach iterm [$macro getITerms] {
    if { ![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set cell [$sink getInst]
      if { $cell ne $macro && [$sink isInputSignal] && [string match "sg13g2_buf_*" [[$cell getMaster] getName]] } {
        lappend buffers [$cell getName]
      }
    }
  }
}
if { [llength $buffers] > 0 } {
  remove_buffers {*}$buffers
}
puts "read capture: [llength $buffers] buffers taken off the read data"

set moved 0
foreach macro [read_macros] {
  set rows [pin_edge_rows $macro]
  foreach iterm [$macro getITerms] {
    if { ![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set y [lindex $rows [expr {$bit % 2}]]
    set pin_x [[$iterm getBBox] xCenter]
    foreach sink [[$iterm getNet] getITerms] {
      set cell [$sink getInst]
      if { $cell eq $macro || ![$sink isInputSignal] } {
        continue
      }
      set cell_box [$cell getBBox]
      set x [expr {$pin_x - ([$cell_box xMax] - [$cell_box xMin]) / 2}]
      $cell setLocation $x $y
      incr moved
    }
  }
}
puts "read capture: $moved cells moved to their A_DOUT pins"
