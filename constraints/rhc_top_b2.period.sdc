# CORE PERIOD
# 137.5 MHz, the 25 MHz reference times 11 / 2
set core_period 7.273

# CROSSING BOUND
# 95% of the period rounded down, the specification's bound. The product itself
# (6.909 ns) would lie above it.
set crossing_bound 6.9
