name,figure,value
tunny_aead,bench_dec128_beats_per_kcycle,996
tunny_aead,bench_enc128_beats_per_kcycle,1000
tunny_aead,bench_enc256_beats_per_kcycle,666
tunny_aead,bench_tag_latency_cycles,11
tunny_aead,cell_area_um2,17000.8
tunny_aead,core_area_um2,48029
tunny_aead,die_area_um2,48993.9
tunny_aead,excepted_endpoints,1434
tunny_aead,exceptions,10
tunny_aead,hold_slack_ns,0.007801
tunny_aead,max_delays_ns,0.69
tunny_aead,period_ns,0.69
tunny_aead,power_mw,162.663
tunny_aead,setup_slack_ns,0.019128
tunny_aead,synth_cells,96804
tunny_aead,timed_endpoints,81365
tunny_aead,wire_length_um,896757
tunny_aead-eco,bench_dec128_beats_per_kcycle,996
tunny_aead-eco,bench_enc128_beats_per_kcycle,1000
tunny_aead-eco,bench_enc256_beats_per_kcycle,666
tunny_aead-eco,bench_tag_latency_cycles,11
tunny_aead-eco,cell_area_um2,17004.4
tunny_aead-eco,core_area_um2,48029
tunny_aead-eco,die_area_um2,48993.9
tunny_aead-eco,excepted_endpoints,1438
tunny_aead-eco,exceptions,10
tunny_aead-eco,hold_slack_ns,0.009875
tunny_aead-eco,max_delays_ns,0.69
tunny_aead-eco,period_ns,0.69
tunny_aead-eco,power_mw,162.665
tunny_aead-eco,setup_slack_ns,0.017082
tunny_aead-eco,synth_cells,97138
tunny_aead-eco,timed_endpoints,81367
tunny_aead-eco,wire_length_um,898907
