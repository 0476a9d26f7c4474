kind = "block"
kit = "ihp-sg13g2"
cells = 24000

# CORE CLOCK
# The two-bank grade runs at 137.5 MHz, the 25 MHz reference times 5.5
# (feedback divider 11, output divider 2), because a 512x64 read takes 6.42 to
# 6.56 ns at the slow corner. Uncertainty as in release 1.2. A bound on a
# crossing or asynchronous input stays under 95% of one core period.
[timing]
max_delay_ns = 6.9

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.273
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

# STENCIL
# The grade updates two stencil cells a cycle; the rate and step goals above
# scale with it.
[[goal]]
figure = "bench_stencil_cells"
min = 2
max = 2

[[goal]]
figure = "bench_max_latency"
max = 16

# OUTLINE
# The L-shaped top of rhc_top, notch at the north-east no smaller than
# 1,620.48 x 393.12 um, around four two-bank partitions of about 495 um
# height. About 1,400 um high; the bound leaves room to widen the spine, whose
# area falls with the height, to keep release 1.6's density, and holds for a
# partition at its own bound (1,440 um high, 5,232,000 um2).
[[goal]]
figure = "die_area_um2"
max = 5300000

# POWER
# Release 1.2's bound at 137.5 MHz: the whole design, four partitions and the
# PLL's 4.8 mW included, on the bench's workload run at the typical corner and
# the core clock above.
[[goal]]
figure = "power_mw"
max = 141.6
