# SCAN CLOCK
# The core clock's period gives only the bounds on the crossings below.
source [file join [file dirname [file normalize [info script]]] rhc_top_b2.period.sdc]
source [file join [file dirname [file normalize [info script]]] rhc_top.shift.common.sdc]
