# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDDA -inst_pattern {.*} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {.*} -pin_pattern {^VSSA$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# PLL KEEP-OUT
# Only the PLL's own analog supply may cross it and its halo, so the core grid
# is kept off both layers of straps there.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PLL_MASTER) } {
    set pll $inst
  }
}
set halo [expr {round($::env(PLL_HALO) * [$block getDbUnitsPerMicron])}]
set pll_box [$pll getBBox]
foreach layer_name {TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer_name] \
    [expr {[$pll_box xMin] - $halo}] [$pll_box yMin] \
    [expr {[$pll_box xMax] + $halo}] [expr {[$pll_box yMax] + $halo}]
}

# CORE GRID
# Rails on Metal1, TopMetal1 straps across them, and TopMetal2 straps (the top's
# supply pins) across the whole die, partitions included.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 151.2 -offset 18.9
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 50.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their TopMetal1 supply pins are joined by vias from the TopMetal2 straps alone.
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_MASTER) -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SHOT BUFFER MACROS
# Metal5 straps cross their upright Metal4 supply pins and join TopMetal1.
define_pdn_grid -name buffers -macro -cells $::env(SRAM_MASTER) -grid_over_boundary
add_pdn_stripe -grid buffers -layer Metal5 -width 2.0 -pitch 18.9 -offset 4.725
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}
