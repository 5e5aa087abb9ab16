name,figure,value
pdcch,bench_double_pass_rounds,3
pdcch,bench_verdict_cycles,6272
pdcch,cell_area_um2,10625.8
pdcch,core_area_um2,49184.9
pdcch,die_area_um2,49675.1
pdcch,excepted_endpoints,214
pdcch,exceptions,10
pdcch,hold_slack_ns,0.002174
pdcch,max_delays_ns,1.01725
pdcch,period_ns,1.01725
pdcch,power_mw,61.1236
pdcch,setup_slack_ns,0.085422
pdcch,synth_cells,60391
pdcch,timed_endpoints,52015
pdcch,wire_length_um,457094
