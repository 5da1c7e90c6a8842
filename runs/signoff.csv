name,figure,value
tdec_pool,bench_decoded_bits_per_kcycle,564.5
tdec_pool,bench_mixed_bits_per_kcycle,780.5
tdec_pool,bench_single_bits_per_kcycle,835.7
tdec_pool,bench_virus_cycles,19190
tdec_pool,bench_virus_end_ns,218004
tdec_pool,bench_virus_start_ns,125534
tdec_pool,cell_area_um2,446317
tdec_pool,core_area_um2,1.18734e+07
tdec_pool,die_area_um2,1.20223e+07
tdec_pool,excepted_endpoints,364
tdec_pool,exceptions,21
tdec_pool,hold_slack_ns,0.04991
tdec_pool,max_delays_ns,51.36
tdec_pool,period_ns,11.36
tdec_pool,power_mw,143.346
tdec_pool,setup_slack_ns,1.8076
tdec_pool,synth_cells,13525
tdec_pool,timed_endpoints,29460
tdec_pool,wire_length_um,2.77435e+06
tdec_pool_eco,bench_decoded_bits_per_kcycle,564.5
tdec_pool_eco,bench_mixed_bits_per_kcycle,780.5
tdec_pool_eco,bench_single_bits_per_kcycle,835.7
tdec_pool_eco,bench_virus_cycles,19190
tdec_pool_eco,bench_virus_end_ns,218004
tdec_pool_eco,bench_virus_start_ns,125534
tdec_pool_eco,cell_area_um2,432580
tdec_pool_eco,core_area_um2,1.1861e+07
tdec_pool_eco,die_area_um2,1.20098e+07
tdec_pool_eco,excepted_endpoints,364
tdec_pool_eco,exceptions,21
tdec_pool_eco,hold_slack_ns,0.072974
tdec_pool_eco,max_delays_ns,51.36
tdec_pool_eco,period_ns,11.36
tdec_pool_eco,power_mw,143.411
tdec_pool_eco,setup_slack_ns,1.69819
tdec_pool_eco,synth_cells,13203
tdec_pool_eco,timed_endpoints,28953
tdec_pool_eco,wire_length_um,2.67129e+06
tdec_pool_eco2,bench_decoded_bits_per_kcycle,564.5
tdec_pool_eco2,bench_mixed_bits_per_kcycle,780.5
tdec_pool_eco2,bench_single_bits_per_kcycle,835.7
tdec_pool_eco2,bench_virus_cycles,19190
tdec_pool_eco2,bench_virus_end_ns,218004
tdec_pool_eco2,bench_virus_start_ns,125534
tdec_pool_eco2,cell_area_um2,439094
tdec_pool_eco2,core_area_um2,1.1861e+07
tdec_pool_eco2,die_area_um2,1.20098e+07
tdec_pool_eco2,excepted_endpoints,364
tdec_pool_eco2,exceptions,21
tdec_pool_eco2,hold_slack_ns,0.074247
tdec_pool_eco2,max_delays_ns,51.36
tdec_pool_eco2,period_ns,11.36
tdec_pool_eco2,power_mw,143.67
tdec_pool_eco2,setup_slack_ns,0.621195
tdec_pool_eco2,synth_cells,13604
tdec_pool_eco2,timed_endpoints,29289
tdec_pool_eco2,wire_length_um,2.86412e+06
tdec_subdecoder,bench_decoded_bits_per_kcycle,564.5
tdec_subdecoder,bench_mixed_bits_per_kcycle,780.5
tdec_subdecoder,bench_single_bits_per_kcycle,835.7
tdec_subdecoder,bench_virus_cycles,19190
tdec_subdecoder,bench_virus_end_ns,218004
tdec_subdecoder,bench_virus_start_ns,125534
tdec_subdecoder,cell_area_um2,608093
tdec_subdecoder,core_area_um2,1.55789e+06
tdec_subdecoder,die_area_um2,2.61676e+06
tdec_subdecoder,excepted_endpoints,0
tdec_subdecoder,exceptions,4
tdec_subdecoder,hold_slack_ns,0.113001
tdec_subdecoder,period_ns,11.36
tdec_subdecoder,power_mw,32.2297
tdec_subdecoder,setup_slack_ns,0.921698
tdec_subdecoder,synth_cells,21720
tdec_subdecoder,timed_endpoints,42762
tdec_subdecoder,wire_length_um,2.80632e+06
