# CLOCK
# The partition clock port carries core_clk in this mode, 162.5 MHz.
set core_period 6.154
source [file join [file dirname [file normalize [info script]]] rhc_stripe.func.common.sdc]
