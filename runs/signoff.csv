name,figure,value
rxll,bench_flits_per_kcycle,500
rxll,bench_latency_x10_cycles,14.38
rxll,bench_latency_x20_cycles,11.37
rxll,cell_area_um2,8635.95
rxll,core_area_um2,25377.1
rxll,die_area_um2,26857.1
rxll,excepted_endpoints,5448
rxll,exceptions,15
rxll,hold_slack_ns,0.00296
rxll,max_delays_ns,0.8886
rxll,period_ns,0.8889
rxll,power_mw,69.9666
rxll,setup_slack_ns,0.005115
rxll,synth_cells,51480
rxll,timed_endpoints,40687
rxll,wire_length_um,652988
