# CORE PERIOD
# 162.5 MHz, the 25 MHz reference times 13 / 2
set core_period 6.154

# CROSSING BOUND
# A bound on a crossing or an asynchronous input stays under one core period
# by the 5% that the late derate adds to its path.
set crossing_bound [expr {0.95 * $core_period}]
