name,figure,value
tdfe,bench_cycles,153010
tdfe,bench_engine_msym_s,108.52
tdfe,cell_area_um2,4607.8
tdfe,core_area_um2,211402
tdfe,die_area_um2,213858
tdfe,excepted_endpoints,788
tdfe,exceptions,24
tdfe,hold_slack_ns,-0.025282
tdfe,max_delays_ns,11.111
tdfe,period_ns,1.111
tdfe,power_mw,283.604
tdfe,setup_slack_ns,0.019691
tdfe,synth_cells,24388
tdfe,timed_endpoints,22072
tdfe,wire_length_um,422367
tdfe_engine,bench_cycles,153010
tdfe_engine,bench_engine_msym_s,108.52
tdfe_engine,cell_area_um2,6058.98
tdfe_engine,core_area_um2,26009.4
tdfe_engine,die_area_um2,27405.2
tdfe_engine,excepted_endpoints,10320
tdfe_engine,exceptions,9
tdfe_engine,hold_slack_ns,0.015134
tdfe_engine,max_delays_ns,11.111
tdfe_engine,period_ns,1.111
tdfe_engine,power_mw,60.0229
tdfe_engine,setup_slack_ns,0.067469
tdfe_engine,synth_cells,38282
tdfe_engine,timed_endpoints,27572
tdfe_engine,wire_length_um,300679
tdfe_engine-kitupdate,bench_cycles,153010
tdfe_engine-kitupdate,bench_engine_msym_s,108.52
tdfe_engine-kitupdate,cell_area_um2,6081.87
tdfe_engine-kitupdate,cells_moved_not_resized,-5
tdfe_engine-kitupdate,core_area_um2,26663.6
tdfe_engine-kitupdate,die_area_um2,27405.2
tdfe_engine-kitupdate,excepted_endpoints,10320
tdfe_engine-kitupdate,exceptions,9
tdfe_engine-kitupdate,hold_slack_ns,0.020521
tdfe_engine-kitupdate,max_delays_ns,11.111
tdfe_engine-kitupdate,period_ns,1.111
tdfe_engine-kitupdate,power_mw,60.276
tdfe_engine-kitupdate,setup_slack_ns,0.036089
tdfe_engine-kitupdate,synth_cells,38282
tdfe_engine-kitupdate,timed_endpoints,27572
tdfe_engine-kitupdate,wire_length_um,304516
