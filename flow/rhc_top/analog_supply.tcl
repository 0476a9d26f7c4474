# PLL ANALOG SUPPLY
# VDDA and VSSA come in on two pads at the south edge, one on each side of the
# PLL inside its halo, and reach the PLL's TopMetal2 pins by short TopMetal2
# straps. Nothing else of the grid crosses the PLL or its halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PLL_MASTER) } {
    set pll $inst
  }
}
set pll_box [$pll getBBox]

# The TopMetal2 keep-out that held the core grid off the halo has done its
# work, and the analog straps take its place.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "TopMetal2" && [$box xMin] <= [$pll_box xMin] && [$box xMax] >= [$pll_box xMax] } {
    odb::dbObstruction_destroy $obstruction
  }
}

set pad_size [expr {round(20.0 * $dbu)}]
set pad_gap [expr {round(2.0 * $dbu)}]

proc analog_pad { net_name signal_type pad_left pad_right pin_box } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer TopMetal2]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
  }
  $net setSpecial
  $net setSigType $signal_type
  $net setWildConnected

  set port [$block findBTerm $net_name]
  if { $port eq "NULL" } {
    set port [odb::dbBTerm_create $net $net_name]
  }
  $port setIoType INOUT
  $port setSigType $signal_type
  set pin [odb::dbBPin_create $port]
  set pad_top [expr {$pad_right - $pad_left}]
  odb::dbBox_create $pin $layer $pad_left 0 $pad_right $pad_top
  $pin setPlacementStatus FIRM

  set strap_left [expr {min($pad_left, [$pin_box xMin])}]
  set strap_right [expr {max($pad_right, [$pin_box xMax])}]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer $strap_left 0 $strap_right $pad_top STRIPE
}

# The kit asks for slits in TopMetal2 wider than 30 um, counted on the pin
# merged with its strap. The 20 um pads and straps need none, and neither may
# a plain rectangle of the PLL's pins, because nothing here draws slits.
set slit_width [expr {round(30.0 * $dbu)}]
foreach pin_name {VDDA VSSA} {
  foreach mpin [[[$pll getMaster] findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] eq "TopMetal2" && min([$box getDX], [$box getDY]) > $slit_width } {
        error "the PLL's $pin_name pin has a TopMetal2 rectangle [expr {[$box getDX] / double($dbu)}] x [expr {[$box getDY] / double($dbu)}] um, wider than the 30 um that the kit allows without slits"
      }
    }
  }
}

set supply_pin [[$pll findITerm VDDA] getBBox]
set ground_pin [[$pll findITerm VSSA] getBBox]
analog_pad VDDA POWER \
  [expr {[$pll_box xMin] - $pad_gap - $pad_size}] [expr {[$pll_box xMin] - $pad_gap}] $supply_pin
analog_pad VSSA GROUND \
  [expr {[$pll_box xMax] + $pad_gap}] [expr {[$pll_box xMax] + $pad_gap + $pad_size}] $ground_pin
