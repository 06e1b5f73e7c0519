name,figure,value
chiffchaff,bench_decoder_lines_per_kcycle,1000
chiffchaff,bench_one_port_requests_per_kcycle,1000
chiffchaff,bench_read_latency_cycles,6
chiffchaff,bench_requests_per_kcycle,1000
chiffchaff,bench_stream_burst_requests_per_kcycle,730
chiffchaff,bench_stream_miss_100_requests_per_kcycle,529
chiffchaff,bench_stream_miss_60_requests_per_kcycle,822
chiffchaff,bench_stream_miss_requests_per_kcycle,915
chiffchaff,cell_area_um2,12269.4
chiffchaff,core_area_um2,31505.9
chiffchaff,die_area_um2,33032.5
chiffchaff,excepted_endpoints,19914
chiffchaff,exceptions,12
chiffchaff,hold_slack_ns,0.013173
chiffchaff,max_delays_ns,1.909
chiffchaff,period_ns,0.909
chiffchaff,power_mw,179.656
chiffchaff,setup_slack_ns,0.039127
chiffchaff,synth_cells,52719
chiffchaff,timed_endpoints,86952
chiffchaff,wire_length_um,794801
