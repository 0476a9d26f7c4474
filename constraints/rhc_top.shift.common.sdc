create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# FORWARDED CLOCKS
# Both forwarded clocks carry the scan clock in this mode, since the scan mux
# selects it ahead of the point where they are tapped.
create_generated_clock -name core_clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports core_clk_out]
create_generated_clock -name core_clk_out_in -source [get_ports scan_clk] -divide_by 1 [get_ports core_clk_out_in]

# REFERENCE CLOCK
create_clock -name ref_clk -period 40.0 [get_ports ref_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode holds test_mode high, so the scan mux passes scan_clk to the core
# tree and the LOCK control point replaces the PLL output.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every scan flop loads its scan input and
# the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set ref_outside [at_mean_arrival ref_clk]

# SCAN PORTS
# Chains 0 to 9 run on scan_clk and chain 10 on ref_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$scan_outside -max 12.0 $core_scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$scan_outside -max 12.0 $core_scan_outputs
set_output_delay {*}$scan_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ref_outside -max 12.0 [get_ports {scan_in[10]}]
set_input_delay {*}$ref_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$ref_outside -max 12.0 [get_ports {scan_out[10]}]
set_output_delay {*}$ref_outside -min 0.0 [get_ports {scan_out[10]}]

# FUNCTIONAL PORTS
# The functional ports still reach the data inputs of scan flops in this
# mode. The shot ports take the test budget and the register port its own.
set shot_inputs [get_ports {shot_in_valid shot_in_data[*] shot_out_ready}]
set shot_outputs [get_ports {shot_in_ready shot_out_valid shot_out_data[*]}]
set_input_delay {*}$scan_outside -max 12.0 $shot_inputs
set_input_delay {*}$scan_outside -min 0.0 $shot_inputs
set_output_delay {*}$scan_outside -max 12.0 $shot_outputs
set_output_delay {*}$scan_outside -min 0.0 $shot_outputs

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$ref_outside -max 20.0 $register_inputs
set_input_delay {*}$ref_outside -min 0.0 $register_inputs
set_output_delay {*}$ref_outside -max 20.0 $register_outputs
set_output_delay {*}$ref_outside -min 0.0 $register_outputs

# ASYNCHRONOUS INPUTS
# Both resets assert asynchronously and are released through a reset
# synchronizer, so only a bound on their delay matters and hold is not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
# Hold from the asynchronous resets is not timed, see above.
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]
# The LOCK control point still samples LOCK in this mode, though the scan
# mux ignores its output. The path has no clock, so it gets only a bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_pll/LOCK]

# CLOCK DOMAIN CROSSINGS
# The functional crossings between the core and reference domains remain in
# the netlist with the core on scan_clk. They keep the functional bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks scan_clk]
# Scan clock to reference direction of the same crossings, with the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ref_clk]
# Hold between the asynchronous clocks has no meaning and is not timed.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks scan_clk]
# Hold in the scan clock to reference direction is not timed either.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ref_clk]
