# MODE
# Unlike the mode constraints, scan_en and test_mode are left free, so that
# repair sees the shift paths from each scan flop to the next and holds them
# too. Sign-off fixes both by case analysis in each mode.
unset_case_analysis [get_ports {test_mode scan_en}]

# TEST CONTROLS
# They fan out over the whole partition like the reset, and keep the reset's
# share inside.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $reset_budget $test_controls
set_input_delay {*}$outside -min 0.0 $test_controls
