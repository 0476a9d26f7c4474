kind = "block"
kit = "ihp-sg13g2"
cells = 34000

# CORE CLOCK
# From release 1.3 the core runs at 162.5 MHz, the 25 MHz reference times 6.5
# (feedback divider 13, output divider 2). The 220 ps setup uncertainty of
# release 1.2 is kept, though it is now 3.6% of the period.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.154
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

# POWER
# From release 1.2 the partition draws at least 10% less than release 1.0's
# 26.6 mW, on the partition bench's workload run at the typical corner and the
# core clock above. The bound stays at 162.5 MHz as the package's budget.
[[goal]]
figure = "power_mw"
max = 23.9
