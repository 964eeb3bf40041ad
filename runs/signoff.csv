name,figure,value
basecaller,bench_decisions_per_kcycle,125.1
basecaller,bench_mixed_decisions_per_kcycle,107.12
basecaller,cell_area_um2,890402
basecaller,core_area_um2,2.53379e+06
basecaller,die_area_um2,2.65431e+06
basecaller,excepted_endpoints,336
basecaller,exceptions,18
basecaller,hold_slack_ns,0.073583
basecaller,max_delays_ns,28.47
basecaller,period_ns,8.47
basecaller,power_mw,39.356
basecaller,setup_slack_ns,0.352308
basecaller,synth_cells,47680
basecaller,timed_endpoints,32502
basecaller,wire_length_um,2.84991e+06
