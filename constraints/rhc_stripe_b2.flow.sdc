# FUNCTIONAL CONSTRAINTS
# As for the four-bank partition, the layout is timed on core_clk alone.
source [file join [file dirname [file normalize [info script]]] rhc_stripe_b2.func.sdc]

source [file join [file dirname [file normalize [info script]]] rhc_stripe.flow.common.sdc]
