# SUPPLY NETS
# The SRAM's array supply VDDARRAY! runs at VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, straps across them on TopMetal1 (the partition's supply
# pins, which the top reaches from TopMetal2) and Metal5 straps along the rows
# that tie the TopMetal1 straps together and cross the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -offset 9.45
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# BANK GRID
# The macros' supply pins are upright Metal4 bars; Metal5 straps cross them
# and join the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells $::env(SRAM_MASTER) -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 18.9 -offset 4.725
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
