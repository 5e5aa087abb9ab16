name,figure,value
pdcch,bench_verdict_cycles,6272
pdcch,cell_area_um2,10785.7
pdcch,core_area_um2,49184.9
pdcch,die_area_um2,49675.1
pdcch,excepted_endpoints,214
pdcch,exceptions,10
pdcch,hold_slack_ns,0.006389
pdcch,max_delays_ns,1.01725
pdcch,period_ns,1.01725
pdcch,power_mw,61.3894
pdcch,setup_slack_ns,0.073135
pdcch,synth_cells,60333
pdcch,timed_endpoints,52011
pdcch,wire_length_um,474770
