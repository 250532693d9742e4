name,figure,value
pqi_engine,bench_command_interval_cycles,7.44
pqi_engine,bench_cycles,57491
pqi_engine,bench_response_interval_cycles,7.5
pqi_engine,bench_response_latency_cycles,6
pqi_engine,bench_scan_latency_cycles,262
pqi_engine,cell_area_um2,19782.3
pqi_engine,core_area_um2,56689.1
pqi_engine,die_area_um2,58854.1
pqi_engine,excepted_endpoints,184
pqi_engine,exceptions,14
pqi_engine,hold_slack_ns,0.013819
pqi_engine,max_delays_ns,1.3
pqi_engine,period_ns,0.833
pqi_engine,power_mw,143.591
pqi_engine,setup_slack_ns,0.015541
pqi_engine,synth_cells,94207
pqi_engine,timed_endpoints,121432
pqi_engine,wire_length_um,1.60327e+06
pqi_engine-revb,bench_command_interval_cycles,7.44
pqi_engine-revb,bench_cycles,57491
pqi_engine-revb,bench_response_interval_cycles,7.5
pqi_engine-revb,bench_response_latency_cycles,6
pqi_engine-revb,bench_scan_latency_cycles,262
pqi_engine-revb,cell_area_um2,19782.3
pqi_engine-revb,core_area_um2,56689.1
pqi_engine-revb,die_area_um2,58854.1
pqi_engine-revb,excepted_endpoints,184
pqi_engine-revb,exceptions,14
pqi_engine-revb,hold_slack_ns,0.013819
pqi_engine-revb,max_delays_ns,1.3
pqi_engine-revb,period_ns,0.833
pqi_engine-revb,power_mw,143.591
pqi_engine-revb,setup_slack_ns,0.015815
pqi_engine-revb,synth_cells,94268
pqi_engine-revb,timed_endpoints,121432
pqi_engine-revb,wire_length_um,1.6033e+06
