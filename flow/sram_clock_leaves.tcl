# SRAM CLOCK LEAVES
# The SRAM clock move behind the tree hangs each macro's clock pin on the leaf
# that clocks its capture gate, and the tree builder may have filled that leaf
# to the libraries' fanout limit already (the partition's clkbuf_leaf_2_clk
# drove 9 in run r40). The macro pins of such a leaf move to a copy of its
# buffer, driven from the same net and placed beside it, so the macros keep
# the leaf's arrival.
set block [ord::get_db_block]
set fanout_limit 8

set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm A_CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  dict lappend leaves [[$clock_pin getNet] getName] $clock_pin
}

dict for {net_name clock_pins} $leaves {
  set net [$block findNet $net_name]
  if { [llength [$net getITerms]] - 1 <= $fanout_limit } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || [$driver findITerm A] eq "NULL" } {
    utl::error FLW 9853 "$net_name drives [expr {[llength [$net getITerms]] - 1}] pins and has no buffer to copy"
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_sram"]
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block "${net_name}_sram"]
  $copy_net setSigType CLOCK
  if { [$net getNonDefaultRule] ne "NULL" } {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm X] connect $copy_net
  foreach clock_pin $clock_pins {
    $clock_pin disconnect
    $clock_pin connect $copy_net
  }
  puts "SRAM clock leaf: [llength $clock_pins] macro pins of $net_name moved to [$copy getName]"
}
global_connect
detailed_placement
