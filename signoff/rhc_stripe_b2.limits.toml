kind = "block"
kit = "ihp-sg13g2"
cells = 26000

# CORE CLOCK
# The two-bank grade runs at 137.5 MHz, the 25 MHz reference times 5.5
# (feedback divider 11, output divider 2), because a 512x64 read takes 6.42 to
# 6.56 ns at the slow corner. Uncertainty as in release 1.2.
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
# Two 512x64 banks side by side over one logic band at 52% utilization, two
# stencil cells a cycle. About 240,000 um2 of routed cells over the core less
# the macros (300,205 um2) gives about 785,000 um2 of die; the bound keeps 5%
# for the ring, the grid and the floorplan, and a partition at the bound still
# fits the top's bound.
[[goal]]
figure = "die_area_um2"
max = 830000

# POWER
# Release 1.2's bound at 137.5 MHz, on the partition bench's workload run at
# the typical corner and the core clock above.
[[goal]]
figure = "power_mw"
max = 23.9
