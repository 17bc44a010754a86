name,figure,value
minicoy_ice,bench_covariance_cycles_per_tone,2.51
minicoy_ice,bench_operand_loop_cycles,10
minicoy_ice,bench_prbs_whitened,1092
minicoy_ice,bench_tones_dropped,0
minicoy_ice,bench_tones_kept,4368
minicoy_ice,bench_whiten_cycles_per_prb,10
minicoy_ice,bench_whiten_port_cycles_per_prb,20.52
minicoy_ice,cell_area_um2,20549.8
minicoy_ice,core_area_um2,49008.4
minicoy_ice,die_area_um2,50952.1
minicoy_ice,die_aspect,1.2492
minicoy_ice,excepted_endpoints,2380
minicoy_ice,exceptions,16
minicoy_ice,hold_slack_ns,0.006246
minicoy_ice,max_delays_ns,1
minicoy_ice,period_ns,1.01725
minicoy_ice,power_mw,46.5541
minicoy_ice,setup_slack_ns,0.005247
minicoy_ice,synth_cells,139895
minicoy_ice,timed_endpoints,89174
minicoy_ice,wire_length_um,959347
