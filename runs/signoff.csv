name,figure,value
wqm,bench_channel_mbps,160
wqm,bench_pause_latency_cycles,4
wqm,cell_area_um2,455280
wqm,core_area_um2,4.73062e+06
wqm,die_area_um2,4.82497e+06
wqm,excepted_endpoints,2870
wqm,exceptions,12
wqm,hold_slack_ns,0.123386
wqm,max_delays_ns,12.5
wqm,period_ns,12.5
wqm,power_mw,147.268
wqm,setup_slack_ns,0.615517
wqm,synth_cells,35697
wqm,timed_endpoints,44324
wqm,wire_length_um,2.48866e+06
