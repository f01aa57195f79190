name,figure,value
bicske_sync,bench_cycles_per_sample,5.5
bicske_sync,bench_reestimate_cycles,2824
bicske_sync,bench_stream_latency_cycles,7
bicske_sync,cell_area_um2,884827
bicske_sync,core_area_um2,2.97566e+06
bicske_sync,die_area_um2,3.00268e+06
bicske_sync,excepted_endpoints,17448
bicske_sync,exceptions,10
bicske_sync,hold_slack_ns,0.094323
bicske_sync,max_delays_ns,8
bicske_sync,period_ns,8.447
bicske_sync,power_mw,34.109
bicske_sync,setup_slack_ns,1.05362
bicske_sync,synth_cells,36264
bicske_sync,timed_endpoints,52384
bicske_sync,wire_length_um,3.33614e+06
