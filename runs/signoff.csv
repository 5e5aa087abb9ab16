name,figure,value
pdcch,bench_double_pass_rounds,3
pdcch,bench_verdict_cycles,6272
pdcch,cell_area_um2,10499.3
pdcch,core_area_um2,49184.9
pdcch,die_area_um2,49675.1
pdcch,excepted_endpoints,214
pdcch,exceptions,10
pdcch,hold_slack_ns,0.009566
pdcch,max_delays_ns,1.01725
pdcch,period_ns,1.01725
pdcch,power_mw,32.5886
pdcch,setup_slack_ns,0.070715
pdcch,synth_cells,56789
pdcch,timed_endpoints,52115
pdcch,wire_length_um,464314
pdcch3,bench_double_pass_rounds,2
pdcch3,bench_verdict_cycles,5267
pdcch3,cell_area_um2,13634.7
pdcch3,core_area_um2,56163.3
pdcch3,die_area_um2,56687
pdcch3,excepted_endpoints,218
pdcch3,exceptions,10
pdcch3,hold_slack_ns,0.008642
pdcch3,max_delays_ns,1.01725
pdcch3,period_ns,1.01725
pdcch3,power_mw,36.7003
pdcch3,setup_slack_ns,0.074331
pdcch3,synth_cells,74622
pdcch3,timed_endpoints,66281
pdcch3,wire_length_um,580524
pdcch3_eco,bench_double_pass_rounds,2
pdcch3_eco,bench_verdict_cycles,5267
pdcch3_eco,cell_area_um2,13634.7
pdcch3_eco,core_area_um2,56163.3
pdcch3_eco,die_area_um2,56687
pdcch3_eco,excepted_endpoints,218
pdcch3_eco,exceptions,10
pdcch3_eco,hold_slack_ns,0.008642
pdcch3_eco,max_delays_ns,1.01725
pdcch3_eco,period_ns,1.01725
pdcch3_eco,power_mw,36.7004
pdcch3_eco,setup_slack_ns,0.074331
pdcch3_eco,synth_cells,74494
pdcch3_eco,timed_endpoints,66281
pdcch3_eco,wire_length_um,580711
pdcch3_r22,bench_double_pass_rounds,2
pdcch3_r22,bench_verdict_cycles,5267
pdcch3_r22,cell_area_um2,13623.4
pdcch3_r22,core_area_um2,56163.3
pdcch3_r22,die_area_um2,56687
pdcch3_r22,excepted_endpoints,218
pdcch3_r22,exceptions,10
pdcch3_r22,hold_slack_ns,0.009206
pdcch3_r22,max_delays_ns,1.01725
pdcch3_r22,period_ns,1.01725
pdcch3_r22,power_mw,36.5539
pdcch3_r22,setup_slack_ns,0.063104
pdcch3_r22,synth_cells,74537
pdcch3_r22,timed_endpoints,66281
pdcch3_r22,wire_length_um,580918
pdcch_eco,bench_double_pass_rounds,3
pdcch_eco,bench_verdict_cycles,6272
pdcch_eco,cell_area_um2,10502.2
pdcch_eco,core_area_um2,49184.9
pdcch_eco,die_area_um2,49675.1
pdcch_eco,excepted_endpoints,218
pdcch_eco,exceptions,10
pdcch_eco,hold_slack_ns,0.009522
pdcch_eco,max_delays_ns,1.01725
pdcch_eco,period_ns,1.01725
pdcch_eco,power_mw,32.5922
pdcch_eco,setup_slack_ns,0.070715
pdcch_eco,synth_cells,56920
pdcch_eco,timed_endpoints,52131
pdcch_eco,wire_length_um,464603
pdcch_fast,bench_double_pass_rounds,3
pdcch_fast,bench_verdict_cycles,6273
pdcch_fast,cell_area_um2,10961.8
pdcch_fast,core_area_um2,49478.7
pdcch_fast,die_area_um2,49970.3
pdcch_fast,excepted_endpoints,218
pdcch_fast,exceptions,10
pdcch_fast,hold_slack_ns,0.009192
pdcch_fast,max_delays_ns,0.904224
pdcch_fast,period_ns,0.904224
pdcch_fast,power_mw,33.9847
pdcch_fast,setup_slack_ns,0.037653
pdcch_fast,synth_cells,59981
pdcch_fast,timed_endpoints,53715
pdcch_fast,wire_length_um,483194
pdcch_r12,bench_double_pass_rounds,3
pdcch_r12,bench_verdict_cycles,6272
pdcch_r12,cell_area_um2,10516.5
pdcch_r12,core_area_um2,49184.9
pdcch_r12,die_area_um2,49675.1
pdcch_r12,excepted_endpoints,218
pdcch_r12,exceptions,10
pdcch_r12,hold_slack_ns,0.008115
pdcch_r12,max_delays_ns,1.01725
pdcch_r12,period_ns,1.01725
pdcch_r12,power_mw,32.722
pdcch_r12,setup_slack_ns,0.068108
pdcch_r12,synth_cells,57130
pdcch_r12,timed_endpoints,52131
pdcch_r12,wire_length_um,473657
