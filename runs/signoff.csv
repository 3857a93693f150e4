name,figure,value
rxll,bench_flits_per_kcycle,500
rxll,bench_latency_x10_cycles,14.38
rxll,bench_latency_x20_cycles,11.37
rxll,cell_area_um2,8448.35
rxll,core_area_um2,25377.1
rxll,die_area_um2,26857.1
rxll,excepted_endpoints,5320
rxll,exceptions,15
rxll,hold_slack_ns,0.006684
rxll,max_delays_ns,0.8886
rxll,period_ns,0.8889
rxll,power_mw,69.3349
rxll,setup_slack_ns,0.005072
rxll,synth_cells,51178
rxll,timed_endpoints,40119
rxll,wire_length_um,639572
