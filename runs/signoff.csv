name,figure,value
chiffchaff,bench_decoder_lines_per_kcycle,1000
chiffchaff,bench_one_port_requests_per_kcycle,1000
chiffchaff,bench_read_latency_cycles,6
chiffchaff,bench_requests_per_kcycle,1000
chiffchaff,bench_stream_burst_requests_per_kcycle,730
chiffchaff,bench_stream_miss_100_requests_per_kcycle,529
chiffchaff,bench_stream_miss_60_requests_per_kcycle,822
chiffchaff,bench_stream_miss_requests_per_kcycle,915
chiffchaff,cell_area_um2,12250.9
chiffchaff,core_area_um2,31505.9
chiffchaff,die_area_um2,33032.5
chiffchaff,excepted_endpoints,19586
chiffchaff,exceptions,12
chiffchaff,hold_slack_ns,0.012813
chiffchaff,max_delays_ns,1.909
chiffchaff,period_ns,0.909
chiffchaff,power_mw,179.803
chiffchaff,setup_slack_ns,0.025374
chiffchaff,synth_cells,52892
chiffchaff,timed_endpoints,86823
chiffchaff,wire_length_um,802706
chiffchaff_traffic,bench_decoder_lines_per_kcycle,1000
chiffchaff_traffic,bench_one_port_requests_per_kcycle,1000
chiffchaff_traffic,bench_read_latency_cycles,6
chiffchaff_traffic,bench_requests_per_kcycle,1000
chiffchaff_traffic,bench_stream_burst_requests_per_kcycle,730
chiffchaff_traffic,bench_stream_miss_100_requests_per_kcycle,529
chiffchaff_traffic,bench_stream_miss_60_requests_per_kcycle,822
chiffchaff_traffic,bench_stream_miss_requests_per_kcycle,915
chiffchaff_traffic,cell_area_um2,12281.7
chiffchaff_traffic,core_area_um2,31505.9
chiffchaff_traffic,die_area_um2,33032.5
chiffchaff_traffic,excepted_endpoints,19650
chiffchaff_traffic,exceptions,12
chiffchaff_traffic,hold_slack_ns,0.012311
chiffchaff_traffic,max_delays_ns,1.909
chiffchaff_traffic,period_ns,0.909
chiffchaff_traffic,power_mw,179.953
chiffchaff_traffic,setup_slack_ns,0.025369
chiffchaff_traffic,synth_cells,52702
chiffchaff_traffic,timed_endpoints,86951
chiffchaff_traffic,wire_length_um,814089
