name,figure,value
bicske_sync,bench_cycles_per_sample,5.5
bicske_sync,bench_reestimate_cycles,2824
bicske_sync,bench_stream_latency_cycles,7
bicske_sync,cell_area_um2,988572
bicske_sync,core_area_um2,2.97566e+06
bicske_sync,die_area_um2,3.00268e+06
bicske_sync,excepted_endpoints,1376
bicske_sync,exceptions,13
bicske_sync,hold_slack_ns,0.142179
bicske_sync,max_delays_ns,8
bicske_sync,period_ns,8.447
bicske_sync,power_mw,23.3384
bicske_sync,setup_slack_ns,1.05132
bicske_sync,synth_cells,38303
bicske_sync,timed_endpoints,60034
bicske_sync,wire_length_um,3.57475e+06
bicske_sync_eco1,bench_cycles_per_sample,5.5
bicske_sync_eco1,bench_reestimate_cycles,2824
bicske_sync_eco1,bench_stream_latency_cycles,7
bicske_sync_eco1,cell_area_um2,892413
bicske_sync_eco1,core_area_um2,2.97566e+06
bicske_sync_eco1,die_area_um2,3.00268e+06
bicske_sync_eco1,excepted_endpoints,1376
bicske_sync_eco1,exceptions,13
bicske_sync_eco1,hold_slack_ns,0.101206
bicske_sync_eco1,max_delays_ns,8
bicske_sync_eco1,period_ns,8.447
bicske_sync_eco1,power_mw,28.9787
bicske_sync_eco1,setup_slack_ns,1.03972
bicske_sync_eco1,synth_cells,36366
bicske_sync_eco1,timed_endpoints,59930
bicske_sync_eco1,wire_length_um,3.35306e+06
