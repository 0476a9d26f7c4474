# CORE PERIOD
# The core clock is 137.5 MHz (7.273 ns), the 25 MHz reference times 11 / 2.
# It is timed at 6.154 ns, the period of releases 1.3 to 1.6, which keeps
# their margin.
set core_period 6.154

# CROSSING BOUND
# A bound on a crossing or an asynchronous input stays under one core period
# by the 5% that the late derate adds to its path.
set crossing_bound [expr {0.95 * $core_period}]
