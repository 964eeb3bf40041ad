name,figure,value
basecaller,bench_decisions_per_kcycle,125.1
basecaller,bench_mixed_decisions_per_kcycle,107.12
basecaller,cell_area_um2,818467
basecaller,core_area_um2,2.53379e+06
basecaller,die_area_um2,2.65431e+06
basecaller,excepted_endpoints,349
basecaller,exceptions,19
basecaller,hold_slack_ns,0.059339
basecaller,max_delays_ns,31.25
basecaller,period_ns,7.5
basecaller,power_mw,29.0672
basecaller,setup_slack_ns,0.337179
basecaller,synth_cells,48517
basecaller,timed_endpoints,34163
basecaller,wire_length_um,2.75022e+06
basecaller_well_count,bench_decisions_per_kcycle,125.1
basecaller_well_count,bench_mixed_decisions_per_kcycle,107.12
basecaller_well_count,cell_area_um2,797946
basecaller_well_count,core_area_um2,2.53379e+06
basecaller_well_count,die_area_um2,2.65431e+06
basecaller_well_count,excepted_endpoints,338
basecaller_well_count,exceptions,18
basecaller_well_count,hold_slack_ns,0.049103
basecaller_well_count,max_delays_ns,28.47
basecaller_well_count,period_ns,8.47
basecaller_well_count,power_mw,25.4475
basecaller_well_count,setup_slack_ns,0.391204
basecaller_well_count,synth_cells,47330
basecaller_well_count,timed_endpoints,32672
basecaller_well_count,wire_length_um,2.72629e+06
