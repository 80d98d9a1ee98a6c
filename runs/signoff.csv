name,figure,value
wqm,bench_channel_mbps,160
wqm,bench_pause_latency_cycles,4
wqm,cell_area_um2,455412
wqm,core_area_um2,4.72981e+06
wqm,die_area_um2,4.82414e+06
wqm,excepted_endpoints,2856
wqm,exceptions,12
wqm,hold_slack_ns,0.071253
wqm,max_delays_ns,12.5
wqm,period_ns,12.5
wqm,power_mw,145.424
wqm,setup_slack_ns,0.07633
wqm,synth_cells,35633
wqm,timed_endpoints,44324
wqm,wire_length_um,2.42707e+06
