kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.273
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# OUTLINE
# The partition outline at 52% utilization: 340,543 um2 of routed cells over
# the core less the four macros (372,722 um2) gives about 1,043,000 um2 of die
# with its ring, and the bound keeps 1.5% for the row and track grid.
[[goal]]
figure = "die_area_um2"
max = 1060000
