# BEFORE GLOBAL ROUTING
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/rhc_top/partition_diodes.tcl

# TOPMETAL1 CAPACITY
# TopMetal1 carries no cell pins, and its straps already take their own
# tracks, so no share of it is held back for detailed routing. The spine's
# vertical overflow fell from 43 to 26 tracks on run r34's clock tree.
set_global_routing_layer_adjustment TopMetal1 0

# METAL2 AND METAL3 RESERVE
# The shares that fastroute.tcl holds back on Metal2 and Metal3 (65% and 50%)
# shorten detailed routing on a flat block. Here the top's detailed routing
# takes under a minute, and it cleared every gcell that global routing left
# over that reserve in four releases. With them the global router ended as soon
# as no edge lacked raw tracks, with 63 tracks still over the reserve, in the
# shot buffer's band between the east macros and in the spine beside the
# partitions' pins. Holding back 50% of Metal2 and 30% of Metal3 left 10 (run
# r43).
set_global_routing_layer_adjustment Metal3 $::env(METAL3_RESERVE)
set metal2_reserve $::env(METAL2_RESERVE)

set block [ord::get_db_block]

# SRAM CLOCK LEAVES
# The SRAM clock move after the tree puts each macro's clock pin on the leaf
# of its capture gate, which the tree builder may already have filled to the
# libraries' fanout limit of 8 (clkbuf_leaf_27 drove 9 in run r34). The
# macro pins of such a leaf move to a copy of its buffer, driven from the
# same net and placed beside it, so the macros keep the leaf's arrival.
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

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PLL_MASTER) } {
    set pll $inst
  }
}

# METAL2 RESERVE OVER THE PLL HALO
# The Metal2 reserve keeps room for the cells' pin access. Over the halo, which
# holds no cells, the corridors are the only Metal2 tracks, and a 65% cut left
# one track for the two pins of a gcell (run r34). The halo is therefore left
# out: Metal2 is cut by region around it instead of as a whole layer.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set halo [expr {$::env(PLL_HALO) * $dbu}]
set pll_box [$pll getBBox]
set die [$block getDieArea]
set halo_left [expr {([$pll_box xMin] - $halo) / $dbu}]
set halo_right [expr {([$pll_box xMax] + $halo) / $dbu}]
set halo_top [expr {([$pll_box yMax] + $halo) / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
set_global_routing_layer_adjustment Metal2 0
foreach box [list \
  [list 0 0 $halo_left $die_top] \
  [list $halo_right 0 $die_right $die_top] \
  [list $halo_left $halo_top $halo_right $die_top]] {
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment $metal2_reserve
}

# PLL PIN NETS
# A corridor holds one Metal2 track, so the nets into the PLL (its reference
# clock among them) go without the clock tree's wide rule, which the global
# router could not fit there and dropped itself in run r32.
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if { $net ne "NULL" && [$net getNonDefaultRule] ne "NULL" } {
    puts "PLL pin net [$net getName] leaves rule [[$net getNonDefaultRule] getName]"
    $net setNonDefaultRule NULL
  }
}
