name,figure,value
tklink,bench_event_cycles,274
tklink,bench_lanes,8
tklink,bench_latency_cycles,18
tklink,cell_area_um2,8208.66
tklink,core_area_um2,24992.6
tklink,die_area_um2,32120.4
tklink,excepted_endpoints,4
tklink,exceptions,5
tklink,hold_slack_ns,0.004491
tklink,latency_beyond_beats,14
tklink,max_delays_ns,0.3
tklink,period_ns,0.943
tklink,power_mw,41.7009
tklink,setup_slack_ns,0.130837
tklink,synth_cells,40513
tklink,timed_endpoints,62096
tklink,wire_length_um,393144
tklink-1200,bench_event_cycles,274
tklink-1200,bench_lanes,8
tklink-1200,bench_latency_cycles,18
tklink-1200,cell_area_um2,8208.66
tklink-1200,core_area_um2,24992.6
tklink-1200,die_area_um2,32120.4
tklink-1200,excepted_endpoints,4
tklink-1200,exceptions,5
tklink-1200,hold_slack_ns,0.004491
tklink-1200,latency_beyond_beats,14
tklink-1200,max_delays_ns,0.3
tklink-1200,period_ns,0.833
tklink-1200,power_mw,47.1018
tklink-1200,setup_slack_ns,0.020837
tklink-1200,synth_cells,40513
tklink-1200,timed_endpoints,62096
tklink-1200,wire_length_um,393144
tklink-q128,bench_event_cycles,274
tklink-q128,bench_lanes,8
tklink-q128,bench_latency_cycles,18
tklink-q128,cell_area_um2,6309.25
tklink-q128,core_area_um2,23859.1
tklink-q128,die_area_um2,32120.4
tklink-q128,excepted_endpoints,4
tklink-q128,exceptions,5
tklink-q128,hold_slack_ns,0.002968
tklink-q128,latency_beyond_beats,14
tklink-q128,max_delays_ns,0.3
tklink-q128,period_ns,0.943
tklink-q128,power_mw,41.5992
tklink-q128,setup_slack_ns,0.119536
tklink-q128,synth_cells,34092
tklink-q128,timed_endpoints,42018
tklink-q128,wire_length_um,320302
tklink-q128-1200,bench_event_cycles,274
tklink-q128-1200,bench_lanes,8
tklink-q128-1200,bench_latency_cycles,18
tklink-q128-1200,cell_area_um2,6309.25
tklink-q128-1200,core_area_um2,23859.1
tklink-q128-1200,die_area_um2,32120.4
tklink-q128-1200,excepted_endpoints,4
tklink-q128-1200,exceptions,5
tklink-q128-1200,hold_slack_ns,0.002968
tklink-q128-1200,latency_beyond_beats,14
tklink-q128-1200,max_delays_ns,0.3
tklink-q128-1200,period_ns,0.833
tklink-q128-1200,power_mw,46.9886
tklink-q128-1200,setup_slack_ns,0.009536
tklink-q128-1200,synth_cells,34092
tklink-q128-1200,timed_endpoints,42018
tklink-q128-1200,wire_length_um,320302
tklink-q128-trial,bench_event_cycles,274
tklink-q128-trial,bench_lanes,8
tklink-q128-trial,bench_latency_cycles,18
tklink-q128-trial,cell_area_um2,6193.31
tklink-q128-trial,core_area_um2,23859.1
tklink-q128-trial,die_area_um2,32120.4
tklink-q128-trial,excepted_endpoints,4
tklink-q128-trial,exceptions,5
tklink-q128-trial,hold_slack_ns,0.004429
tklink-q128-trial,latency_beyond_beats,14
tklink-q128-trial,max_delays_ns,0.3
tklink-q128-trial,period_ns,0.833
tklink-q128-trial,power_mw,47.0872
tklink-q128-trial,setup_slack_ns,0.020615
tklink-q128-trial,synth_cells,34111
tklink-q128-trial,timed_endpoints,41990
tklink-q128-trial,wire_length_um,327602
tklink-trial,bench_event_cycles,274
tklink-trial,bench_lanes,8
tklink-trial,bench_latency_cycles,18
tklink-trial,cell_area_um2,8178.96
tklink-trial,core_area_um2,24992.6
tklink-trial,die_area_um2,32120.4
tklink-trial,excepted_endpoints,4
tklink-trial,exceptions,5
tklink-trial,hold_slack_ns,0.004737
tklink-trial,latency_beyond_beats,14
tklink-trial,max_delays_ns,0.3
tklink-trial,period_ns,0.833
tklink-trial,power_mw,46.9228
tklink-trial,setup_slack_ns,0.014257
tklink-trial,synth_cells,40471
tklink-trial,timed_endpoints,62068
tklink-trial,wire_length_um,382613
