name,figure,value
putian_qe,bench_cpl_per_kcycle,1000
putian_qe,bench_cycles,21973
putian_qe,bench_doorbell_per_kcycle,503
putian_qe,bench_hit_latency,8
putian_qe,bench_random_key_wr_per_kcycle,487
putian_qe,bench_wr_per_kcycle,1000
putian_qe,cell_area_um2,21414.5
putian_qe,core_area_um2,56074.6
putian_qe,die_area_um2,58181.3
putian_qe,excepted_endpoints,1562
putian_qe,exceptions,13
putian_qe,hold_slack_ns,0.005444
putian_qe,max_delays_ns,11.25
putian_qe,period_ns,1.25
putian_qe,power_mw,81.4462
putian_qe,setup_slack_ns,0.007014
putian_qe,synth_cells,122293
putian_qe,timed_endpoints,147790
putian_qe,wire_length_um,1.10912e+06
