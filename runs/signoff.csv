name,figure,value
meq,bench_bin_cycles,4
meq,bench_latency_cycles,1076
meq,cell_area_um2,8074.62
meq,core_area_um2,28975.9
meq,die_area_um2,30554.3
meq,excepted_endpoints,858
meq,exceptions,4
meq,hold_slack_ns,0.002358
meq,max_delays_ns,0.941
meq,period_ns,0.941
meq,power_mw,56.4823
meq,setup_slack_ns,0.026099
meq,synth_cells,47650
meq,timed_endpoints,36484
meq,wire_length_um,514316
meq_eco,bench_bin_cycles,4
meq_eco,bench_latency_cycles,1076
meq_eco,cell_area_um2,8090.69
meq_eco,core_area_um2,28975.9
meq_eco,die_area_um2,30554.3
meq_eco,excepted_endpoints,866
meq_eco,exceptions,4
meq_eco,hold_slack_ns,0.007
meq_eco,max_delays_ns,0.941
meq_eco,period_ns,0.941
meq_eco,power_mw,56.4888
meq_eco,setup_slack_ns,0.026099
meq_eco,synth_cells,47581
meq_eco,timed_endpoints,36532
meq_eco,wire_length_um,516010
meq_fast,bench_bin_cycles,4
meq_fast,bench_latency_cycles,1076
meq_fast,cell_area_um2,8322.79
meq_fast,core_area_um2,28975.9
meq_fast,die_area_um2,30554.3
meq_fast,excepted_endpoints,866
meq_fast,exceptions,4
meq_fast,hold_slack_ns,0.006519
meq_fast,max_delays_ns,0.833
meq_fast,period_ns,0.833
meq_fast,power_mw,89.2371
meq_fast,setup_slack_ns,0.014994
meq_fast,synth_cells,50043
meq_fast,timed_endpoints,36564
meq_fast,wire_length_um,528584
meq_power,bench_bin_cycles,4
meq_power,bench_latency_cycles,1076
meq_power,cell_area_um2,8132.18
meq_power,core_area_um2,28975.9
meq_power,die_area_um2,30554.3
meq_power,excepted_endpoints,866
meq_power,exceptions,4
meq_power,hold_slack_ns,0.007308
meq_power,logic_power_mw,27.5585
meq_power,max_delays_ns,0.941
meq_power,period_ns,0.941
meq_power,power_mw,79.7015
meq_power,setup_slack_ns,0.009687
meq_power,synth_cells,48169
meq_power,timed_endpoints,36596
meq_power,wire_length_um,524550
