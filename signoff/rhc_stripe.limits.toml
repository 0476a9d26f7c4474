kind = "block"
kit = "ihp-sg13g2"
cells = 34000

# CORE CLOCK
# The core runs at the required 137.5 MHz, the 25 MHz reference times 5.5
# (feedback divider 11, output divider 2). It is timed at 6.154 ns, the period
# of releases 1.3 to 1.6, which keeps their margin. The 220 ps setup
# uncertainty is kept.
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
# From release 1.6 the partition's area is recovered by at least 5% against
# release 1.5's 1,620.48 x 650.16 um (1,053,571 um2), at the same 52%
# utilization, function, rate and clock. The core width stays two macros, the
# gap and the pin strip, so the logic band must lose 9 rows (34.02 um) of
# height, which takes about 9% of the routed cell area.
[[goal]]
figure = "die_area_um2"
max = 1000000

# POWER
# From release 1.2 the partition draws at least 10% less than release 1.0's
# 26.6 mW, on the partition bench's workload run at the typical corner and the
# timed period above, as the package's budget.
[[goal]]
figure = "power_mw"
max = 23.9
