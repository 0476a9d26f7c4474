# BEFORE GLOBAL ROUTING
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/rhc_top/partition_diodes.tcl

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PLL_MASTER) } {
    set pll $inst
  }
}

# METAL2 RESERVE OVER THE PLL HALO
# The 65% cut of Metal2 in fastroute.tcl keeps room for the cells' pin
# access. Over the halo, which holds no cells, the corridors are the only
# Metal2 tracks, and the cut left one track for the two pins of a gcell (run
# r34). The halo is therefore left out: Metal2 is cut by region around it
# instead of as a whole layer.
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
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.65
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
