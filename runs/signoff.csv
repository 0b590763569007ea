name,figure,value
babax_hn,bench_cycles,2486
babax_hn,bench_max_update_latency_cycles,7
babax_hn,bench_random_requests_per_cycle,3.265
babax_hn,bench_requests_per_cycle,4
babax_hn,cell_area_um2,10383.8
babax_hn,core_area_um2,165523
babax_hn,die_area_um2,167422
babax_hn,excepted_endpoints,7506
babax_hn,exceptions,18
babax_hn,hold_slack_ns,0.005512
babax_hn,max_delays_ns,11.111
babax_hn,period_ns,1.111
babax_hn,power_mw,198.462
babax_hn,setup_slack_ns,0.005807
babax_hn,synth_cells,30634
babax_hn,timed_endpoints,52354
babax_hn,wire_length_um,2.68586e+06
hn_bank,bench_cycles,2486
hn_bank,bench_max_update_latency_cycles,7
hn_bank,bench_random_requests_per_cycle,3.265
hn_bank,bench_requests_per_cycle,4
hn_bank,cell_area_um2,4241.99
hn_bank,core_area_um2,11500.2
hn_bank,die_area_um2,11981
hn_bank,excepted_endpoints,0
hn_bank,exceptions,4
hn_bank,hold_slack_ns,0.002729
hn_bank,period_ns,1.111
hn_bank,power_mw,23.2215
hn_bank,setup_slack_ns,0.005282
hn_bank,synth_cells,22606
hn_bank,timed_endpoints,32414
hn_bank,wire_length_um,239756
