name,figure,value
chiffchaff,bench_decoder_lines_per_kcycle,1000
chiffchaff,bench_read_latency_cycles,6
chiffchaff,bench_requests_per_kcycle,1000
chiffchaff,bench_stream_miss_requests_per_kcycle,210
chiffchaff,cell_area_um2,11171.3
chiffchaff,core_area_um2,29650
chiffchaff,die_area_um2,31008.5
chiffchaff,excepted_endpoints,11308
chiffchaff,exceptions,12
chiffchaff,hold_slack_ns,0.007725
chiffchaff,max_delays_ns,1
chiffchaff,period_ns,1
chiffchaff,power_mw,165.519
chiffchaff,setup_slack_ns,0.095749
chiffchaff,synth_cells,48899
chiffchaff,timed_endpoints,79849
chiffchaff,wire_length_um,670452
