name,figure,value
kerf_epc,bench_flit_interval_cycles,4
kerf_epc,bench_lines_per_host_flit,3.04
kerf_epc,bench_lookup_latency_cycles,4
kerf_epc,bench_transit_latency_cycles,9
kerf_epc,cell_area_um2,11169.6
kerf_epc,core_area_um2,32838.4
kerf_epc,die_area_um2,34465.7
kerf_epc,excepted_endpoints,17104
kerf_epc,exceptions,8
kerf_epc,hold_slack_ns,0.005764
kerf_epc,max_delays_ns,10.926
kerf_epc,period_ns,0.926
kerf_epc,power_mw,100.951
kerf_epc,setup_slack_ns,0.004579
kerf_epc,synth_cells,72145
kerf_epc,timed_endpoints,74918
kerf_epc,wire_length_um,876078
kerf_epc_b0,bench_flit_interval_cycles,4
kerf_epc_b0,bench_lines_per_host_flit,3.04
kerf_epc_b0,bench_lookup_latency_cycles,4
kerf_epc_b0,bench_transit_latency_cycles,9
kerf_epc_b0,cell_area_um2,11169.6
kerf_epc_b0,core_area_um2,32838.4
kerf_epc_b0,die_area_um2,34465.7
kerf_epc_b0,excepted_endpoints,17104
kerf_epc_b0,exceptions,8
kerf_epc_b0,hold_slack_ns,0.005764
kerf_epc_b0,max_delays_ns,10.889
kerf_epc_b0,period_ns,0.889
kerf_epc_b0,power_mw,104.278
kerf_epc_b0,setup_slack_ns,0.006351
kerf_epc_b0,synth_cells,72145
kerf_epc_b0,timed_endpoints,74918
kerf_epc_b0,wire_length_um,876078
kerf_epc_b1,bench_flit_interval_cycles,4
kerf_epc_b1,bench_lines_per_host_flit,3.04
kerf_epc_b1,bench_lookup_latency_cycles,4
kerf_epc_b1,bench_transit_latency_cycles,9
kerf_epc_b1,cell_area_um2,11182
kerf_epc_b1,core_area_um2,32838.4
kerf_epc_b1,die_area_um2,34465.7
kerf_epc_b1,excepted_endpoints,17128
kerf_epc_b1,exceptions,8
kerf_epc_b1,hold_slack_ns,0.005764
kerf_epc_b1,max_delays_ns,10.889
kerf_epc_b1,period_ns,0.889
kerf_epc_b1,power_mw,104.291
kerf_epc_b1,setup_slack_ns,0.006337
kerf_epc_b1,synth_cells,72293
kerf_epc_b1,timed_endpoints,74954
kerf_epc_b1,wire_length_um,877213
kerf_epc_c0,bench_flit_interval_cycles,4
kerf_epc_c0,bench_lines_per_host_flit,3.04
kerf_epc_c0,bench_lookup_latency_cycles,4
kerf_epc_c0,bench_transit_latency_cycles,9
kerf_epc_c0,cell_area_um2,11182
kerf_epc_c0,core_area_um2,32838.4
kerf_epc_c0,die_area_um2,34465.7
kerf_epc_c0,excepted_endpoints,17128
kerf_epc_c0,exceptions,8
kerf_epc_c0,hold_slack_ns,0.005764
kerf_epc_c0,max_delays_ns,10.833
kerf_epc_c0,period_ns,0.833
kerf_epc_c0,power_mw,109.893
kerf_epc_c0,setup_slack_ns,0.005002
kerf_epc_c0,synth_cells,72293
kerf_epc_c0,timed_endpoints,74954
kerf_epc_c0,wire_length_um,877213
kerf_epc_compact,bench_flit_interval_cycles,4
kerf_epc_compact,bench_lines_per_host_flit,3.04
kerf_epc_compact,bench_lookup_latency_cycles,4
kerf_epc_compact,bench_transit_latency_cycles,9
kerf_epc_compact,cell_area_um2,11051.8
kerf_epc_compact,core_area_um2,27708.1
kerf_epc_compact,die_area_um2,29206.7
kerf_epc_compact,excepted_endpoints,17128
kerf_epc_compact,exceptions,8
kerf_epc_compact,hold_slack_ns,0.006184
kerf_epc_compact,max_delays_ns,10.889
kerf_epc_compact,period_ns,0.889
kerf_epc_compact,power_mw,104.928
kerf_epc_compact,setup_slack_ns,-0.044296
kerf_epc_compact,synth_cells,72293
kerf_epc_compact,timed_endpoints,74954
kerf_epc_compact,wire_length_um,829556
