name,figure,value
rhc_stripe,bench_max_latency,15
rhc_stripe,bench_shot_rate_milli,835
rhc_stripe,bench_stencil_cells,4
rhc_stripe,bench_step_cycles,1056
rhc_stripe,bench_two_word_rate_milli,500
rhc_stripe,cell_area_um2,338607
rhc_stripe,core_area_um2,1.02541e+06
rhc_stripe,die_area_um2,1.04132e+06
rhc_stripe,excepted_endpoints,0
rhc_stripe,exceptions,4
rhc_stripe,hold_slack_ns,0.090162
rhc_stripe,period_ns,6.154
rhc_stripe,power_mw,15.6883
rhc_stripe,setup_slack_ns,0.174866
rhc_stripe,synth_cells,15971
rhc_stripe,timed_endpoints,12456
rhc_stripe,wire_length_um,1.31368e+06
rhc_top,bench_max_latency,15
rhc_top,bench_shot_rate_milli,835
rhc_top,bench_stencil_cells,4
rhc_top,bench_step_cycles,1056
rhc_top,bench_two_word_rate_milli,500
rhc_top,cell_area_um2,432602
rhc_top,core_area_um2,3.31619e+06
rhc_top,die_area_um2,6.04813e+06
rhc_top,excepted_endpoints,195
rhc_top,exceptions,18
rhc_top,hold_slack_ns,0.054864
rhc_top,max_delays_ns,5.8463
rhc_top,period_ns,40
rhc_top,power_mw,102.934
rhc_top,setup_slack_ns,0.209289
rhc_top,shot_rate_margin_milli,85
rhc_top,step_cycles_at_four_cells,1056
rhc_top,synth_cells,13322
rhc_top,timed_endpoints,20247
rhc_top,wire_length_um,1.65483e+06
rhc_top_eco,bench_max_latency,15
rhc_top_eco,bench_shot_rate_milli,835
rhc_top_eco,bench_stencil_cells,4
rhc_top_eco,bench_step_cycles,1056
rhc_top_eco,bench_two_word_rate_milli,500
rhc_top_eco,cell_area_um2,469440
rhc_top_eco,core_area_um2,3.37705e+06
rhc_top_eco,die_area_um2,6.09673e+06
rhc_top_eco,excepted_endpoints,195
rhc_top_eco,exceptions,18
rhc_top_eco,hold_slack_ns,0.078822
rhc_top_eco,max_delays_ns,7
rhc_top_eco,period_ns,40
rhc_top_eco,power_mw,157.375
rhc_top_eco,setup_slack_ns,0.563693
rhc_top_eco,shot_rate_margin_milli,85
rhc_top_eco,step_cycles_at_four_cells,1056
rhc_top_eco,synth_cells,14499
rhc_top_eco,timed_endpoints,22218
rhc_top_eco,wire_length_um,1.5712e+06
