# PORT BUDGETS
# Shares of the period at the partition's edge. The reset keeps the larger
# share inside, for its tree across the partition.
[[timing.port]]
name = "rst_n"
input_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# STAND-ALONE BENCH
# Drives the partition's ports directly, with edge cells from both neighbours and resets
# that the top never gives.
[[extra_bench]]
top = "rhc_stripe_tb"
files = ["tb/rhc_stripe_tb.sv"]
inc = ["rtl"]
