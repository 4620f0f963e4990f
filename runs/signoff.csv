name,figure,value
dmt_engine,cell_area_um2,13138
dmt_engine,core_area_um2,21510.3
dmt_engine,die_area_um2,22796.1
dmt_engine,excepted_endpoints,1082
dmt_engine,exceptions,13
dmt_engine,hold_slack_ns,0.005999
dmt_engine,max_delays_ns,1.6014
dmt_engine,period_ns,0.7407
dmt_engine,power_mw,58.8091
dmt_engine,setup_slack_ns,0.027111
dmt_engine,synth_cells,71483
dmt_engine,timed_endpoints,71819
dmt_engine,wire_length_um,432941
