kind = "block"
kit = "ihp-sg13g2"
cells = 24000

# CORE CLOCK
# The core runs at the required 137.5 MHz, the 25 MHz reference times 5.5
# (feedback divider 11, output divider 2). It is timed at 6.154 ns, the period
# of releases 1.3 to 1.6, which keeps their margin. The 220 ps setup
# uncertainty is kept. A bound on a crossing or asynchronous input stays under
# one timed period.
[timing]
max_delay_ns = 5.9

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.154
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ref_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "shot_in_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "shot_out_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "shot_rate_margin_milli"
value = "bench_shot_rate_milli - 4096000 / (4096 / 0.75 - 1100 + 4400 / bench_stencil_cells)"
min = 0

[[goal]]
figure = "step_cycles_at_four_cells"
value = "bench_step_cycles * bench_stencil_cells / 4"
max = 1100

[[goal]]
figure = "bench_max_latency"
max = 16

# OUTLINE
# From release 1.6 the L-shaped top's bounding box is at least 4.4% smaller
# than release 1.5's 3,584.64 x 1,716.12 um (6,151,672 um2). It holds two
# partitions of 161 rows and one channel on each side of the spine, and the
# shot buffer band above the west column, under a notch no smaller than
# release 1.5's, since the shot formatter is built to it. That leaves a spine
# of at most 326.40 um, 5% narrower.
[[goal]]
figure = "die_area_um2"
max = 5880000

# POWER
# From release 1.2 the whole design, four partitions and the PLL's 4.8 mW
# included, draws at least 10% less than release 1.0's 157.4 mW, on the
# bench's workload run at the typical corner and the timed period above, as
# the package's budget.
[[goal]]
figure = "power_mw"
max = 141.6
