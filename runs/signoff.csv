name,figure,value
hru_layer,bench_cycles,3745
hru_layer,bench_hits_per_cycle,6.307
hru_layer,bench_road_latency_cycles,10
hru_layer,bench_steady_end_ns,3568.4
hru_layer,bench_steady_start_ns,1953
hru_layer,cell_area_um2,2437.46
hru_layer,core_area_um2,15495
hru_layer,die_area_um2,15495
hru_layer,excepted_endpoints,0
hru_layer,exceptions,2
hru_layer,hold_slack_ns,0.009299
hru_layer,period_ns,1.111
hru_layer,power_mw,35.4202
hru_layer,setup_slack_ns,0.076289
hru_layer,synth_cells,13830
hru_layer,timed_endpoints,12898
hru_layer,wire_length_um,100448
