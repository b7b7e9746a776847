name,figure,value
meq,bench_bin_cycles,4
meq,bench_latency_cycles,1076
meq,cell_area_um2,8566.36
meq,core_area_um2,28975.9
meq,die_area_um2,30554.3
meq,excepted_endpoints,826
meq,exceptions,4
meq,hold_slack_ns,0.007441
meq,max_delays_ns,0.941
meq,period_ns,0.941
meq,power_mw,56.6974
meq,setup_slack_ns,0.01905
meq,synth_cells,47650
meq,timed_endpoints,36468
meq,wire_length_um,522824
