# CLOCK
# The layout is timed on core_clk alone. Shift runs on the same clock port at
# a far longer period, so its paths need hold repair only, which this clock
# gives them.
set period 7.273
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Unlike the mode constraints, scan_en and test_mode are left free, so that
# repair sees the shift paths from each scan flop to the next and holds them
# too. Sign-off fixes both by case analysis in each mode.

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# As in the functional constraints. The test controls fan out over the whole
# partition like the reset, and keep the reset's share inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_budget [expr {0.6 * $period}]
set reset_budget [expr {0.4 * $period}]

set data_inputs [get_ports {cmd_* step_start step_clear edge_lo_in_* edge_hi_in_* cfg_* scan_in[*]}]
set data_outputs [get_ports {sum_* step_done edge_lo_out_* edge_hi_out_* scan_out[*]}]
set_input_delay {*}$outside -max $data_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $data_budget $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

set wide_inputs [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -max $reset_budget $wide_inputs
set_input_delay {*}$outside -min 0.0 $wide_inputs
