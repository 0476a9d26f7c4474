# MODE
# Unlike the mode constraints, scan_en is left free, so that repair sees the
# shift paths from each scan flop to the next and holds them too. Sign-off
# fixes it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE
# scan_en changes only between shift and capture, a 40 ns scan cycle apart,
# and sign-off holds it constant in both modes. The layout still times it
# within one core period, far tighter than that use, with 10% outside, so that
# its buffer tree reaches the partitions' flops, whose clock pins see the
# clock well before the top's own flops.
set_input_delay {*}$core_outside -max [expr {0.1 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
