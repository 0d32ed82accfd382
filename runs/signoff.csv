name,figure,value
tklink,bench_event_cycles,274
tklink,bench_lanes,8
tklink,bench_latency_cycles,18
tklink,cell_area_um2,8992.39
tklink,core_area_um2,24992.6
tklink,die_area_um2,32120.4
tklink,excepted_endpoints,4
tklink,exceptions,5
tklink,hold_slack_ns,0.007946
tklink,latency_beyond_beats,14
tklink,max_delays_ns,0.3
tklink,period_ns,0.943
tklink,power_mw,41.7927
tklink,setup_slack_ns,0.040925
tklink,synth_cells,42881
tklink,timed_endpoints,62176
tklink,wire_length_um,400087
