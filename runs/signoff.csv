name,figure,value
hru,bench_cycles,3745
hru,bench_hits_per_cycle,6.307
hru,bench_road_latency_cycles,10
hru,bench_steady_end_ns,3568.4
hru,bench_steady_start_ns,1953
hru,cell_area_um2,5553.29
hru,core_area_um2,164410
hru,die_area_um2,165288
hru,excepted_endpoints,1074
hru,exceptions,15
hru,hold_slack_ns,0.006892
hru,max_delays_ns,11.111
hru,period_ns,1.111
hru,power_mw,295.456
hru,setup_slack_ns,0.009804
hru,synth_cells,29829
hru,timed_endpoints,34048
hru,wire_length_um,366597
hru_1ghz,bench_cycles,4461
hru_1ghz,bench_hits_per_cycle,6.307
hru_1ghz,bench_road_latency_cycles,10
hru_1ghz,bench_steady_end_ns,3884
hru_1ghz,bench_steady_start_ns,2430
hru_1ghz,cell_area_um2,5602.42
hru_1ghz,core_area_um2,164410
hru_1ghz,die_area_um2,165288
hru_1ghz,excepted_endpoints,1078
hru_1ghz,exceptions,15
hru_1ghz,hold_slack_ns,0.00173
hru_1ghz,max_delays_ns,11
hru_1ghz,period_ns,1
hru_1ghz,power_mw,325.865
hru_1ghz,setup_slack_ns,0.008416
hru_1ghz,synth_cells,29845
hru_1ghz,timed_endpoints,33832
hru_1ghz,wire_length_um,367707
hru_eco,bench_cycles,4249
hru_eco,bench_hits_per_cycle,6.307
hru_eco,bench_road_latency_cycles,10
hru_eco,bench_steady_end_ns,4128.4
hru_eco,bench_steady_start_ns,2513
hru_eco,cell_area_um2,5553.29
hru_eco,core_area_um2,164410
hru_eco,die_area_um2,165288
hru_eco,eco_top_changes,0
hru_eco,excepted_endpoints,1074
hru_eco,exceptions,15
hru_eco,hold_slack_ns,0.006888
hru_eco,max_delays_ns,11.111
hru_eco,period_ns,1.111
hru_eco,power_mw,294.131
hru_eco,setup_slack_ns,0.01396
hru_eco,synth_cells,29829
hru_eco,timed_endpoints,34144
hru_eco,wire_length_um,366597
hru_layer,bench_cycles,3745
hru_layer,bench_hits_per_cycle,6.307
hru_layer,bench_road_latency_cycles,10
hru_layer,bench_steady_end_ns,3568.4
hru_layer,bench_steady_start_ns,1953
hru_layer,cell_area_um2,2324.53
hru_layer,core_area_um2,15495
hru_layer,die_area_um2,15495
hru_layer,excepted_endpoints,0
hru_layer,exceptions,2
hru_layer,hold_slack_ns,0.010559
hru_layer,period_ns,1.111
hru_layer,power_mw,35.4899
hru_layer,setup_slack_ns,0.065717
hru_layer,synth_cells,13830
hru_layer,timed_endpoints,12898
hru_layer,wire_length_um,103335
hru_layer_1ghz,bench_cycles,4461
hru_layer_1ghz,bench_hits_per_cycle,6.307
hru_layer_1ghz,bench_road_latency_cycles,10
hru_layer_1ghz,bench_steady_end_ns,3884
hru_layer_1ghz,bench_steady_start_ns,2430
hru_layer_1ghz,cell_area_um2,2386.09
hru_layer_1ghz,core_area_um2,15495
hru_layer_1ghz,die_area_um2,15495
hru_layer_1ghz,excepted_endpoints,0
hru_layer_1ghz,exceptions,2
hru_layer_1ghz,hold_slack_ns,0.005782
hru_layer_1ghz,period_ns,1
hru_layer_1ghz,power_mw,39.182
hru_layer_1ghz,setup_slack_ns,0.02688
hru_layer_1ghz,synth_cells,14020
hru_layer_1ghz,timed_endpoints,12958
hru_layer_1ghz,wire_length_um,105824
hru_layer_eco,bench_cycles,4249
hru_layer_eco,bench_hits_per_cycle,6.307
hru_layer_eco,bench_road_latency_cycles,10
hru_layer_eco,bench_steady_end_ns,4128.4
hru_layer_eco,bench_steady_start_ns,2513
hru_layer_eco,cell_area_um2,2346.86
hru_layer_eco,core_area_um2,15495
hru_layer_eco,die_area_um2,15495
hru_layer_eco,eco_cells,274
hru_layer_eco,excepted_endpoints,0
hru_layer_eco,exceptions,2
hru_layer_eco,hold_slack_ns,0.012265
hru_layer_eco,period_ns,1.111
hru_layer_eco,power_mw,35.367
hru_layer_eco,setup_slack_ns,0.040633
hru_layer_eco,synth_cells,14020
hru_layer_eco,timed_endpoints,12958
hru_layer_eco,wire_length_um,106657
