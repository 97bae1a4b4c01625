name,figure,value
dec_tile,bench_cycles,38161
dec_tile,cell_area_um2,9528.9
dec_tile,core_area_um2,13270.7
dec_tile,die_area_um2,13632.3
dec_tile,excepted_endpoints,0
dec_tile,exceptions,2
dec_tile,hold_slack_ns,0.006164
dec_tile,period_ns,0.711
dec_tile,power_mw,23.7423
dec_tile,setup_slack_ns,0.015119
dec_tile,synth_cells,76772
dec_tile,timed_endpoints,11896
dec_tile,wire_length_um,448557
rx_cluster,bench_cycles_per_codeword,68
rx_cluster,bench_decode_latency_cycles,44
rx_cluster,bench_pass_latency_cycles,2
rx_cluster,cell_area_um2,12062.6
rx_cluster,core_area_um2,211668
rx_cluster,decode_latency_spread_cycles,0
rx_cluster,die_area_um2,215907
rx_cluster,excepted_endpoints,316
rx_cluster,exceptions,14
rx_cluster,hold_slack_ns,0.00917
rx_cluster,max_delays_ns,0.711
rx_cluster,period_ns,0.711
rx_cluster,power_mw,334.391
rx_cluster,setup_slack_ns,0.007942
rx_cluster,synth_cells,50106
rx_cluster,timed_endpoints,67182
rx_cluster,wire_length_um,1.16286e+06
