name,figure,value
dec_tile,bench_cycles,37070
dec_tile,cell_area_um2,4790.48
dec_tile,core_area_um2,6743.57
dec_tile,die_area_um2,7005.96
dec_tile,excepted_endpoints,0
dec_tile,exceptions,2
dec_tile,hold_slack_ns,0.010993
dec_tile,period_ns,0.711
dec_tile,power_mw,19.9169
dec_tile,setup_slack_ns,0.010086
dec_tile,synth_cells,41172
dec_tile,timed_endpoints,10636
dec_tile,wire_length_um,177544
