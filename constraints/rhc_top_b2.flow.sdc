# FUNCTIONAL CONSTRAINTS
# As for release 1.6's top, test_mode is held low and scan_en left free.
source [file join [file dirname [file normalize [info script]]] rhc_top_b2.func.sdc]

source [file join [file dirname [file normalize [info script]]] rhc_top.flow.common.sdc]
