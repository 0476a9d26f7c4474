create_clock -name core_clk -period $core_period [get_pins u_pll/CLK_OUT]

# FORWARDED CLOCKS
# core_clk_out on the notch wall and core_clk_out_in beside the shot inputs
# are generated clocks, so the ports are timed as clocks and not as data.
create_generated_clock -name core_clk_out -source [get_pins u_pll/CLK_OUT] -divide_by 1 [get_ports core_clk_out]
create_generated_clock -name core_clk_out_in -source [get_pins u_pll/CLK_OUT] -divide_by 1 [get_ports core_clk_out_in]

# REFERENCE CLOCK
create_clock -name ref_clk -period 40.0 [get_ports ref_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds test_mode low, so the scan mux passes the PLL clock.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so scan flops load their data inputs and
# the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ref_outside [at_mean_arrival ref_clk]

# SHOT INPUT
set shot_in_inputs [get_ports {shot_in_valid shot_in_data[*]}]
set_input_delay {*}$core_outside -max 3.3 $shot_in_inputs
set_input_delay {*}$core_outside -min 0.0 $shot_in_inputs
set_output_delay {*}$core_outside -max 3.3 [get_ports shot_in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports shot_in_ready]

# CORRECTED OUTPUT
set shot_out_outputs [get_ports {shot_out_valid shot_out_data[*]}]
set_output_delay {*}$core_outside -max 2.9 $shot_out_outputs
set_output_delay {*}$core_outside -min 0.0 $shot_out_outputs
set_input_delay {*}$core_outside -max 2.9 [get_ports shot_out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports shot_out_ready]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$ref_outside -max 20.0 $register_inputs
set_input_delay {*}$ref_outside -min 0.0 $register_inputs
set_output_delay {*}$ref_outside -max 20.0 $register_outputs
set_output_delay {*}$ref_outside -min 0.0 $register_outputs

# SCAN PORTS
# Scan ports carry data only in shift mode. Here each keeps the functional
# clock of its chain, with 40% of the period outside.
set scan_budget [expr {0.4 * $core_period}]
set reference_scan_budget [expr {0.4 * 40.0}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ref_outside -max $reference_scan_budget [get_ports {scan_in[10]}]
set_input_delay {*}$ref_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$ref_outside -max $reference_scan_budget [get_ports {scan_out[10]}]
set_output_delay {*}$ref_outside -min 0.0 [get_ports {scan_out[10]}]

# ASYNCHRONOUS INPUTS
# Both resets assert asynchronously and are released through a reset
# synchronizer, so only a bound on their delay matters and hold is not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
# Hold from the asynchronous resets is not timed, see above.
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]
# LOCK changes at any time and is synchronized into both domains, and its
# fall resets the core asynchronously, so its paths get only a bound. The
# PLL's views give it no clock, so no hold check starts there.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_pll/LOCK]

# CLOCK DOMAIN CROSSINGS
# The register port crosses between ref_clk and core_clk through request and
# acknowledge synchronizers with held data. The bound, just under one core
# period, keeps the held data ahead of the synchronized request and leaves the
# first synchronizer stages their settling time.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
# Core to reference direction of the same crossing, with the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
# Hold between the asynchronous clocks has no meaning and is not timed.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
# Hold in the core to reference direction is not timed either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
