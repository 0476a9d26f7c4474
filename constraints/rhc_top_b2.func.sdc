# CORE CLOCK
# The core clock is created at the PLL output, a pin of the black box, because
# no port carries it. It reaches the core through the scan mux.
source [file join [file dirname [file normalize [info script]]] rhc_top_b2.period.sdc]
source [file join [file dirname [file normalize [info script]]] rhc_top.func.common.sdc]
