# BUFFERS OF THE SHOT INPUT REGION
# The region is a fence, so the buffers that placement adds stay out of it
# even where they serve only its cells. The shot inputs' port buffers were
# packed against its east edge, and each port net crossed that edge twice
# (run r34). After global placement each buffer or inverter whose loads all
# lie in the region joins it, at the centre of the pins that it connects.
# The clock tree's leaf buffers stay out: inside, they delayed the input
# registers' clock by 0.065 ns and moved core_clk_out_in's lead off its
# target.
set block [ord::get_db_block]
set group [$block findGroup shot_input]
set fence [lindex [[$group getRegion] getBoundaries] 0]

proc serves_group { inst group } {
  set inputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      incr inputs
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 0
    }
    foreach sink [$net getITerms] {
      if { [$sink getInst] eq $inst } {
        continue
      }
      if { [[$sink getInst] getGroup] ne $group } {
        return 0
      }
      incr loads
    }
  }
  return [expr {$inputs == 1 && $loads > 0}]
}

# Pin centre of the cell's nets, itself left out, held inside the fence
proc group_spot { inst fence } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        set box [[$other getInst] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - $width / 2}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - $height / 2}]
  set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - $width)}]
  set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - $height)}]
  return [list $x $y]
}

# A buffer chain joins from its last stage back, so the search repeats until
# nothing more joins.
set joined {}
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    if { ![serves_group $inst $group] } {
      continue
    }
    $group addInst $inst
    $inst setLocation {*}[group_spot $inst $fence]
    lappend joined [$inst getName]
    set found 1
  }
}
puts "shot input region: [llength $joined] buffers joined, such as [lrange $joined 0 3]"
