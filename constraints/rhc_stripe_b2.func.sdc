# CLOCK
# The partition clock port carries core_clk in this mode, 137.5 MHz.
set core_period 7.273
source [file join [file dirname [file normalize [info script]]] rhc_stripe.func.common.sdc]
