name,figure,value
meq,bench_bin_cycles,4
meq,bench_latency_cycles,1076
meq,cell_area_um2,8105.49
meq,core_area_um2,28975.9
meq,die_area_um2,30554.3
meq,excepted_endpoints,858
meq,exceptions,4
meq,hold_slack_ns,0.00405
meq,max_delays_ns,0.941
meq,period_ns,0.941
meq,power_mw,56.689
meq,setup_slack_ns,0.026633
meq,synth_cells,47731
meq,timed_endpoints,36484
meq,wire_length_um,521341
meq_eco,bench_bin_cycles,4
meq_eco,bench_latency_cycles,1076
meq_eco,cell_area_um2,8118.35
meq_eco,core_area_um2,28975.9
meq_eco,die_area_um2,30554.3
meq_eco,excepted_endpoints,866
meq_eco,exceptions,4
meq_eco,hold_slack_ns,0.00713
meq_eco,max_delays_ns,0.941
meq_eco,period_ns,0.941
meq_eco,power_mw,56.6945
meq_eco,setup_slack_ns,0.02663
meq_eco,synth_cells,47707
meq_eco,timed_endpoints,36532
meq_eco,wire_length_um,522845
meq_fast,bench_bin_cycles,4
meq_fast,bench_latency_cycles,1076
meq_fast,cell_area_um2,8350.24
meq_fast,core_area_um2,28975.9
meq_fast,die_area_um2,30554.3
meq_fast,excepted_endpoints,866
meq_fast,exceptions,4
meq_fast,hold_slack_ns,0.006932
meq_fast,max_delays_ns,0.833
meq_fast,period_ns,0.833
meq_fast,power_mw,88.964
meq_fast,setup_slack_ns,0.016775
meq_fast,synth_cells,49847
meq_fast,timed_endpoints,36564
meq_fast,wire_length_um,523021
meq_power,bench_bin_cycles,4
meq_power,bench_latency_cycles,1076
meq_power,cell_area_um2,8194.27
meq_power,core_area_um2,28975.9
meq_power,die_area_um2,30554.3
meq_power,excepted_endpoints,866
meq_power,exceptions,4
meq_power,hold_slack_ns,0.006944
meq_power,logic_power_mw,27.5164
meq_power,max_delays_ns,0.941
meq_power,period_ns,0.941
meq_power,power_mw,79.6557
meq_power,setup_slack_ns,0.010852
meq_power,synth_cells,47932
meq_power,timed_endpoints,36596
meq_power,wire_length_um,523381
