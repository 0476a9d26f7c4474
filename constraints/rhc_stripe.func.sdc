# CLOCK
# The partition clock port carries core_clk in this mode. The clock is 137.5
# MHz (7.273 ns), and the partition is timed at 6.154 ns, the period of
# releases 1.3 to 1.6, which keeps their margin.
set core_period 6.154
source [file join [file dirname [file normalize [info script]]] rhc_stripe.func.common.sdc]
