name,figure,value
pqi_engine,bench_command_interval_cycles,7.95
pqi_engine,bench_cycles,17326
pqi_engine,bench_response_interval_cycles,7.74
pqi_engine,bench_response_latency_cycles,6
pqi_engine,bench_scan_latency_cycles,262
pqi_engine,cell_area_um2,18400.1
pqi_engine,core_area_um2,56671
pqi_engine,die_area_um2,58817.7
pqi_engine,excepted_endpoints,184
pqi_engine,exceptions,14
pqi_engine,hold_slack_ns,0.01287
pqi_engine,max_delays_ns,1.3
pqi_engine,period_ns,0.833
pqi_engine,power_mw,154.979
pqi_engine,setup_slack_ns,0.008033
pqi_engine,synth_cells,100289
pqi_engine,timed_endpoints,100030
pqi_engine,wire_length_um,1.55601e+06
