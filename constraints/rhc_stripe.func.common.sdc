create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds test_mode low, so the SRAMs stay enabled.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every port meets a register on both sides, with one repeater stage of the
# top placed next to the partition. The outside gets 60% of the period, and
# the reset, which fans out over the whole partition, keeps 60% inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_budget [expr {0.6 * $core_period}]
set reset_budget [expr {0.4 * $core_period}]

set data_inputs [get_ports {cmd_* step_start step_clear edge_lo_in_* edge_hi_in_* cfg_* scan_in[*]}]
set data_outputs [get_ports {sum_* step_done edge_lo_out_* edge_hi_out_* scan_out[*]}]
set_input_delay {*}$outside -max $data_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $data_budget $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
