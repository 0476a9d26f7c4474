name,figure,value
rhc_stripe,bench_max_latency,15
rhc_stripe,bench_shot_rate_milli,835
rhc_stripe,bench_stencil_cells,4
rhc_stripe,bench_step_cycles,1056
rhc_stripe,bench_two_word_rate_milli,500
rhc_stripe,cell_area_um2,340543
rhc_stripe,core_area_um2,1.001e+06
rhc_stripe,die_area_um2,1.01682e+06
rhc_stripe,excepted_endpoints,0
rhc_stripe,exceptions,4
rhc_stripe,hold_slack_ns,0.103134
rhc_stripe,period_ns,7.273
rhc_stripe,power_mw,26.3414
rhc_stripe,setup_slack_ns,0.936311
rhc_stripe,synth_cells,15934
rhc_stripe,timed_endpoints,12578
rhc_stripe,wire_length_um,1.26362e+06
rhc_top,bench_max_latency,15
rhc_top,bench_shot_rate_milli,835
rhc_top,bench_stencil_cells,4
rhc_top,bench_step_cycles,1056
rhc_top,bench_two_word_rate_milli,500
rhc_top,cell_area_um2,470254
rhc_top,core_area_um2,3.34015e+06
rhc_top,die_area_um2,6.02309e+06
rhc_top,excepted_endpoints,195
rhc_top,exceptions,18
rhc_top,hold_slack_ns,0.05239
rhc_top,max_delays_ns,7
rhc_top,period_ns,40
rhc_top,power_mw,156.015
rhc_top,setup_slack_ns,1.00863
rhc_top,shot_rate_margin_milli,85
rhc_top,step_cycles_at_four_cells,1056
rhc_top,synth_cells,14468
rhc_top,timed_endpoints,22218
rhc_top,wire_length_um,1.55793e+06
