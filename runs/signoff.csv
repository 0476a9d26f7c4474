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
