name,figure,value
tunny_aead,bench_dec128_beats_per_kcycle,996
tunny_aead,bench_enc128_beats_per_kcycle,1000
tunny_aead,bench_enc256_beats_per_kcycle,666
tunny_aead,bench_tag_latency_cycles,12
tunny_aead,cell_area_um2,17095.7
tunny_aead,cell_power_mw,42.5148
tunny_aead,core_area_um2,48029
tunny_aead,die_area_um2,48993.9
tunny_aead,excepted_endpoints,684
tunny_aead,exceptions,10
tunny_aead,hold_slack_ns,0.010807
tunny_aead,max_delays_ns,0.64
tunny_aead,period_ns,0.64
tunny_aead,power_mw,87.6294
tunny_aead,setup_slack_ns,0.01407
tunny_aead,synth_cells,98414
tunny_aead,timed_endpoints,83910
tunny_aead,wire_length_um,940552
tunny_aead-metal,bench_dec128_beats_per_kcycle,996
tunny_aead-metal,bench_enc128_beats_per_kcycle,1000
tunny_aead-metal,bench_enc256_beats_per_kcycle,666
tunny_aead-metal,bench_tag_latency_cycles,11
tunny_aead-metal,cell_area_um2,16593.4
tunny_aead-metal,cell_power_mw,41.7693
tunny_aead-metal,core_area_um2,48029
tunny_aead-metal,die_area_um2,48993.9
tunny_aead-metal,excepted_endpoints,680
tunny_aead-metal,exceptions,10
tunny_aead-metal,hold_slack_ns,0.009777
tunny_aead-metal,max_delays_ns,0.64
tunny_aead-metal,period_ns,0.64
tunny_aead-metal,power_mw,86.8925
tunny_aead-metal,setup_slack_ns,0.011748
tunny_aead-metal,synth_cells,97158
tunny_aead-metal,timed_endpoints,81746
tunny_aead-metal,wire_length_um,932875
