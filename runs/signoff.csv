name,figure,value
tunny_aead,bench_dec128_beats_per_kcycle,996
tunny_aead,bench_enc128_beats_per_kcycle,1000
tunny_aead,bench_enc256_beats_per_kcycle,666
tunny_aead,bench_tag_latency_cycles,11
tunny_aead,cell_area_um2,16752.9
tunny_aead,cell_power_mw,41.9921
tunny_aead,core_area_um2,48029
tunny_aead,die_area_um2,48993.9
tunny_aead,excepted_endpoints,680
tunny_aead,exceptions,10
tunny_aead,hold_slack_ns,0.010348
tunny_aead,max_delays_ns,0.64
tunny_aead,period_ns,0.64
tunny_aead,power_mw,87.1145
tunny_aead,setup_slack_ns,0.011748
tunny_aead,synth_cells,96970
tunny_aead,timed_endpoints,81732
tunny_aead,wire_length_um,939987
