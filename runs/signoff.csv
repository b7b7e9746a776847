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
