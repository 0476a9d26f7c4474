# FUNCTIONAL CONSTRAINTS
# The layout is timed on core_clk alone. Shift runs on the same clock port at
# a far longer period, so its paths need hold repair only, which this clock
# gives them.
source [file join [file dirname [file normalize [info script]]] rhc_stripe.func.sdc]

source [file join [file dirname [file normalize [info script]]] rhc_stripe.flow.common.sdc]
