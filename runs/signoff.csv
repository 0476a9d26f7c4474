name,figure,value
rhc_stripe,bench_max_latency,15
rhc_stripe,bench_shot_rate_milli,835
rhc_stripe,bench_stencil_cells,4
rhc_stripe,bench_step_cycles,1056
rhc_stripe,bench_two_word_rate_milli,500
rhc_stripe,cell_area_um2,301009
rhc_stripe,core_area_um2,946064
rhc_stripe,die_area_um2,961690
rhc_stripe,excepted_endpoints,0
rhc_stripe,exceptions,4
rhc_stripe,hold_slack_ns,0.073003
rhc_stripe,period_ns,6.154
rhc_stripe,power_mw,18.7622
rhc_stripe,setup_slack_ns,0.588793
rhc_stripe,synth_cells,14684
rhc_stripe,timed_endpoints,10390
rhc_stripe,wire_length_um,1.16618e+06
rhc_stripe_b2,bench_max_latency,15
rhc_stripe_b2,bench_shot_rate_milli,729
rhc_stripe_b2,bench_stencil_cells,2
rhc_stripe_b2,bench_step_cycles,2090
rhc_stripe_b2,bench_two_word_rate_milli,333
rhc_stripe_b2,cell_area_um2,234811
rhc_stripe_b2,core_area_um2,756852
rhc_stripe_b2,die_area_um2,771802
rhc_stripe_b2,excepted_endpoints,0
rhc_stripe_b2,exceptions,4
rhc_stripe_b2,hold_slack_ns,0.075342
rhc_stripe_b2,period_ns,7.273
rhc_stripe_b2,power_mw,15.3905
rhc_stripe_b2,setup_slack_ns,0.56912
rhc_stripe_b2,synth_cells,11337
rhc_stripe_b2,timed_endpoints,8392
rhc_stripe_b2,wire_length_um,830651
rhc_top,bench_max_latency,15
rhc_top,bench_shot_rate_milli,835
rhc_top,bench_stencil_cells,4
rhc_top,bench_step_cycles,1056
rhc_top,bench_two_word_rate_milli,500
rhc_top,cell_area_um2,435659
rhc_top,core_area_um2,3.17646e+06
rhc_top,die_area_um2,5.77364e+06
rhc_top,excepted_endpoints,195
rhc_top,exceptions,18
rhc_top,hold_slack_ns,0.020933
rhc_top,max_delays_ns,5.8463
rhc_top,period_ns,40
rhc_top,power_mw,110.346
rhc_top,setup_slack_ns,0.589064
rhc_top,shot_rate_margin_milli,85
rhc_top,step_cycles_at_four_cells,1056
rhc_top,synth_cells,14493
rhc_top,timed_endpoints,19198
rhc_top,wire_length_um,1.68806e+06
rhc_top_b2,bench_max_latency,15
rhc_top_b2,bench_shot_rate_milli,729
rhc_top_b2,bench_stencil_cells,2
rhc_top_b2,bench_step_cycles,2090
rhc_top_b2,bench_two_word_rate_milli,333
rhc_top_b2,cell_area_um2,438052
rhc_top_b2,core_area_um2,2.7954e+06
rhc_top_b2,die_area_um2,5.0128e+06
rhc_top_b2,excepted_endpoints,195
rhc_top_b2,exceptions,18
rhc_top_b2,hold_slack_ns,0.040992
rhc_top_b2,max_delays_ns,6.9
rhc_top_b2,period_ns,40
rhc_top_b2,power_mw,93.015
rhc_top_b2,setup_slack_ns,0.876473
rhc_top_b2,shot_rate_margin_milli,104.737
rhc_top_b2,step_cycles_at_four_cells,1045
rhc_top_b2,synth_cells,14403
rhc_top_b2,timed_endpoints,19196
rhc_top_b2,wire_length_um,1.62844e+06
rhc_top_eco,bench_max_latency,15
rhc_top_eco,bench_shot_rate_milli,835
rhc_top_eco,bench_stencil_cells,4
rhc_top_eco,bench_step_cycles,1056
rhc_top_eco,bench_two_word_rate_milli,500
rhc_top_eco,cell_area_um2,441843
rhc_top_eco,core_area_um2,3.34185e+06
rhc_top_eco,die_area_um2,6.09829e+06
rhc_top_eco,excepted_endpoints,195
rhc_top_eco,exceptions,18
rhc_top_eco,hold_slack_ns,0.06817
rhc_top_eco,max_delays_ns,5.8463
rhc_top_eco,period_ns,40
rhc_top_eco,power_mw,105.075
rhc_top_eco,setup_slack_ns,0.010154
rhc_top_eco,shot_rate_margin_milli,85
rhc_top_eco,step_cycles_at_four_cells,1056
rhc_top_eco,synth_cells,13398
rhc_top_eco,timed_endpoints,20306
rhc_top_eco,wire_length_um,1.58577e+06
rhc_top_nw,bench_max_latency,15
rhc_top_nw,bench_shot_rate_milli,835
rhc_top_nw,bench_stencil_cells,4
rhc_top_nw,bench_step_cycles,1056
rhc_top_nw,bench_two_word_rate_milli,500
rhc_top_nw,cell_area_um2,433810
rhc_top_nw,core_area_um2,3.17646e+06
rhc_top_nw,die_area_um2,5.77364e+06
rhc_top_nw,excepted_endpoints,195
rhc_top_nw,exceptions,18
rhc_top_nw,hold_slack_ns,0.039017
rhc_top_nw,max_delays_ns,5.8463
rhc_top_nw,period_ns,40
rhc_top_nw,power_mw,110.208
rhc_top_nw,setup_slack_ns,0.310017
rhc_top_nw,shot_rate_margin_milli,85
rhc_top_nw,step_cycles_at_four_cells,1056
rhc_top_nw,synth_cells,14493
rhc_top_nw,timed_endpoints,19198
rhc_top_nw,wire_length_um,1.68108e+06
