name,figure,value
dmt_engine,bench_power_end_ns,32601.1
dmt_engine,bench_power_start_ns,6174.2
dmt_engine,cell_area_um2,13175.2
dmt_engine,core_area_um2,21446.8
dmt_engine,die_area_um2,22730.8
dmt_engine,excepted_endpoints,1082
dmt_engine,exceptions,13
dmt_engine,hold_slack_ns,0.006569
dmt_engine,max_delays_ns,1.6014
dmt_engine,period_ns,0.7407
dmt_engine,power_mw,108.184
dmt_engine,setup_slack_ns,0.009552
dmt_engine,synth_cells,70975
dmt_engine,timed_endpoints,71819
dmt_engine,wire_length_um,436627
dmt_engine_eco,bench_power_end_ns,32601.1
dmt_engine_eco,bench_power_start_ns,6174.2
dmt_engine_eco,cell_area_um2,13216.4
dmt_engine_eco,core_area_um2,21446.8
dmt_engine_eco,die_area_um2,22730.8
dmt_engine_eco,excepted_endpoints,1082
dmt_engine_eco,exceptions,13
dmt_engine_eco,hold_slack_ns,0.006148
dmt_engine_eco,max_delays_ns,1.6014
dmt_engine_eco,period_ns,0.7407
dmt_engine_eco,power_mw,108.464
dmt_engine_eco,setup_slack_ns,0.009552
dmt_engine_eco,synth_cells,71467
dmt_engine_eco,timed_endpoints,71855
dmt_engine_eco,wire_length_um,440847
dmt_tx,bench_power_end_ns,34879.5
dmt_tx,bench_power_start_ns,8239.5
dmt_tx,bench_raw_gbps,225
dmt_tx,bench_steady_end_ns,8719.1
dmt_tx,bench_steady_start_ns,8079.7
dmt_tx,bench_symbol_cycles,9
dmt_tx,cell_area_um2,7633.33
dmt_tx,core_area_um2,225024
dmt_tx,die_area_um2,229374
dmt_tx,excepted_endpoints,186
dmt_tx,exceptions,19
dmt_tx,hold_slack_ns,0.011396
dmt_tx,max_delays_ns,6.0814
dmt_tx,period_ns,0.7407
dmt_tx,power_mw,899.101
dmt_tx,setup_slack_ns,0.019427
dmt_tx,synth_cells,24967
dmt_tx,timed_endpoints,51325
dmt_tx,wire_length_um,540127
dmt_tx_eco,bench_power_end_ns,34879.5
dmt_tx_eco,bench_power_start_ns,8239.5
dmt_tx_eco,bench_raw_gbps,225
dmt_tx_eco,bench_steady_end_ns,8719.1
dmt_tx_eco,bench_steady_start_ns,8079.7
dmt_tx_eco,bench_symbol_cycles,9
dmt_tx_eco,cell_area_um2,7633.33
dmt_tx_eco,core_area_um2,225024
dmt_tx_eco,die_area_um2,229374
dmt_tx_eco,excepted_endpoints,186
dmt_tx_eco,exceptions,19
dmt_tx_eco,hold_slack_ns,0.011396
dmt_tx_eco,max_delays_ns,6.0814
dmt_tx_eco,period_ns,0.7407
dmt_tx_eco,power_mw,901.366
dmt_tx_eco,setup_slack_ns,0.019427
dmt_tx_eco,synth_cells,24967
dmt_tx_eco,timed_endpoints,51325
dmt_tx_eco,wire_length_um,540127
