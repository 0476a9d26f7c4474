# FUNCTIONAL CONSTRAINTS
# The layout holds test_mode low, as function does, so the scan mux passes the
# PLL clock and the tree is built from one clock. Shift runs on the same tree
# at a far longer period, so its paths need hold repair only, which core_clk
# gives them.
source [file join [file dirname [file normalize [info script]]] rhc_top.func.sdc]

source [file join [file dirname [file normalize [info script]]] rhc_top.flow.common.sdc]
