# INPUT DIODES
# The partition's abstract carries no antenna values, so the top's router can
# join any length of wire to an input pin. Each input net gets a diode beside
# the first cell that it drives, which protects the gates on that net whatever
# wire the top adds.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach port [$block getBTerms] {
  if { [$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" } {
    continue
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    continue
  }

  set sinks {}
  set masters {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
      lappend masters [[[$iterm getInst] getMaster] getName]
    }
  }
  if { [llength $sinks] == 0 } {
    utl::error FLW 9901 "input [$port getName] drives no cell"
  }
  if { [lsearch -exact $masters sg13g2_antennanp] >= 0 } {
    continue
  }
  set location [[[lindex $sinks 0] getInst] getLocation]

  set inst [odb::dbInst_create $block $diode "input_diode_[regsub -all {[^A-Za-z0-9]+} [$port getName] _]"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
puts "input diodes: $count"

global_connect
detailed_placement
check_placement
