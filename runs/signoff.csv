name,figure,value
fea_array,bench_doc_interval_cycles,12
fea_array,bench_hits_per_cycle,4
fea_array,bench_idle_end_ns,7844.12
fea_array,bench_idle_start_ns,7243.81
fea_array,bench_sustained_end_ns,7751.26
fea_array,bench_sustained_start_ns,6637.86
fea_array,cell_area_um2,4643.47
fea_array,core_area_um2,113936
fea_array,die_area_um2,113936
fea_array,excepted_endpoints,600
fea_array,exceptions,18
fea_array,hold_slack_ns,0.01324
fea_array,max_delays_ns,0.9375
fea_array,period_ns,0.9375
fea_array,power_mw,216.125
fea_array,setup_slack_ns,0.015114
fea_array,synth_cells,24225
fea_array,timed_endpoints,29272
fea_array,wire_length_um,559685
fea_tile,bench_doc_interval_cycles,12
fea_tile,bench_hits_per_cycle,4
fea_tile,bench_idle_end_ns,7844.12
fea_tile,bench_idle_start_ns,7243.81
fea_tile,bench_sustained_end_ns,7751.26
fea_tile,bench_sustained_start_ns,6637.86
fea_tile,cell_area_um2,5276.25
fea_tile,core_area_um2,8406.83
fea_tile,die_area_um2,8809.24
fea_tile,excepted_endpoints,0
fea_tile,exceptions,2
fea_tile,hold_slack_ns,0.0157
fea_tile,period_ns,0.9375
fea_tile,power_mw,15.1561
fea_tile,setup_slack_ns,0.044711
fea_tile,synth_cells,34841
fea_tile,timed_endpoints,20542
fea_tile,wire_length_um,195443
