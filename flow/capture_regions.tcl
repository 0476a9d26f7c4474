# READ CAPTURE REGIONS
# An SRAM's read data arrives late in the cycle, so each output goes straight
# into a flop that must sit beside the macro. The flops are found from the
# macro's A_DOUT nets and kept in a strip along its pin edge; the depth counts
# from the macro, across the row halo.
proc capture_region { macro_name depth } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro [$block findInst $macro_name]

  set captures {}
  foreach iterm [$macro getITerms] {
    if { ![string match "A_DOUT*" [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if { $inst ne $macro && [$sink isInputSignal] } {
        lappend captures $inst
      }
    }
  }
  if { [llength $captures] == 0 } {
    utl::error FLW 9831 "no capture flops found on the read data of $macro_name"
  }

  # The pin edge is the bottom edge in R0 and MY, and the top edge in MX and R180.
  set box [$macro getBBox]
  set reach [expr {round($depth * $dbu)}]
  if { [$macro getOrient] in {MX R180} } {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
  } else {
    set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
  }

  set name "capture_[regsub -all {[^A-Za-z0-9]+} $macro_name _]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$strip
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $captures] {
    $group addInst $inst
  }
  puts [format "capture region %s: %d cells in %.1f um along the pin edge" \
    $macro_name [llength [lsort -unique $captures]] $depth]
}
