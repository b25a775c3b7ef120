name,figure,value
predictor,bench_burst_responses_per_cycle,1
predictor,bench_resolve_ready_low_cycles,0
predictor,bench_resolve_ready_low_cycles_paired,0
predictor,bench_response_latency_cycles,5
predictor,bench_responses_per_request,1
predictor,cell_area_um2,7492.72
predictor,core_area_um2,22671.2
predictor,die_area_um2,23340.1
predictor,die_aspect,1.5
predictor,excepted_endpoints,19621
predictor,exceptions,18
predictor,hold_slack_ns,0.005884
predictor,max_delays_ns,11.071
predictor,period_ns,1.071
predictor,power_mw,98.1006
predictor,setup_slack_ns,0.013042
predictor,synth_cells,42913
predictor,timed_endpoints,48455
predictor,wire_length_um,411390
predictor_b,bench_burst_responses_per_cycle,1
predictor_b,bench_resolve_ready_low_cycles,0
predictor_b,bench_resolve_ready_low_cycles_paired,0
predictor_b,bench_response_latency_cycles,5
predictor_b,bench_responses_per_request,1
predictor_b,cell_area_um2,7519.56
predictor_b,core_area_um2,22671.2
predictor_b,die_area_um2,23340.1
predictor_b,die_aspect,1.5
predictor_b,excepted_endpoints,19621
predictor_b,exceptions,18
predictor_b,hold_slack_ns,0.007719
predictor_b,max_delays_ns,11.071
predictor_b,period_ns,1.071
predictor_b,power_mw,98.2414
predictor_b,setup_slack_ns,0.011696
predictor_b,synth_cells,42913
predictor_b,timed_endpoints,48455
predictor_b,wire_length_um,443515
