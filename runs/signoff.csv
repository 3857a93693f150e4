name,figure,value
rxll,bench_flits_per_kcycle,500
rxll,bench_latency_x10_cycles,14.38
rxll,bench_latency_x20_cycles,11.37
rxll,cell_area_um2,8637.05
rxll,core_area_um2,25377.1
rxll,die_area_um2,26857.1
rxll,excepted_endpoints,5364
rxll,exceptions,15
rxll,hold_slack_ns,0.006548
rxll,max_delays_ns,0.8886
rxll,period_ns,0.8889
rxll,power_mw,69.7518
rxll,setup_slack_ns,0.005111
rxll,synth_cells,51297
rxll,timed_endpoints,40603
rxll,wire_length_um,648985
