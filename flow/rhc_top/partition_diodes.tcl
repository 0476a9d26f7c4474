# PARTITION ANTENNA DIODES
# The partition's abstract carries no antenna values, so the router can join
# any length of top-level wire to the gates behind its inputs, and the wire
# from one of its outputs can collect charge through vias that only the
# partition's own metal completes. Each partition input gets a diode beside
# its pin, and each gate that a partition output drives gets one beside it.
set block [ord::get_db_block]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode { net location name } {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc has_diode { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" } {
      return 1
    }
  }
  return 0
}

set inputs 0
set gates 0
foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] ne $::env(PARTITION_MASTER) } {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set tag [regsub -all {[^A-Za-z0-9]+} "[$partition getName]_[[$iterm getMTerm] getName]" _]

    # Partition input: beside its pin, in the spine, where legalization
    # moves it to the nearest free site
    if { [$iterm isInputSignal] } {
      set pin [$iterm getBBox]
      if { [$pin xCenter] > [$box xCenter] } {
        set x [$box xMax]
      } else {
        set x [expr {[$box xMin] - [$::diode getWidth]}]
      }
      add_diode $net [list $x [$pin yCenter]] "partition_diode_$tag"
      incr inputs
      continue
    }

    # Partition output: beside each gate it drives
    if { [has_diode $net] } {
      continue
    }
    set index 0
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if { ![$sink isInputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      add_diode $net [$inst getLocation] "partition_diode_${tag}_[incr index]"
      incr gates
    }
  }
}
puts "partition diodes: $inputs beside inputs, $gates beside driven gates"

global_connect
detailed_placement
check_placement
