name,figure,value
tdfe,bench_cycles,153010
tdfe,bench_engine_msym_s,108.52
tdfe,cell_area_um2,4593.2
tdfe,core_area_um2,217984
tdfe,die_area_um2,220486
tdfe,excepted_endpoints,18550
tdfe,exceptions,23
tdfe,hold_slack_ns,0.004596
tdfe,max_delays_ns,11.111
tdfe,period_ns,1.111
tdfe,power_mw,281.539
tdfe,setup_slack_ns,0.00908
tdfe,synth_cells,24560
tdfe,timed_endpoints,27051
tdfe,wire_length_um,431217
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
tdfe_engine-kitupdate,cell_area_um2,6059.3
tdfe_engine-kitupdate,cells_moved_not_resized,-4
tdfe_engine-kitupdate,core_area_um2,26009.4
tdfe_engine-kitupdate,die_area_um2,27405.2
tdfe_engine-kitupdate,excepted_endpoints,10320
tdfe_engine-kitupdate,exceptions,9
tdfe_engine-kitupdate,hold_slack_ns,0.015499
tdfe_engine-kitupdate,max_delays_ns,11.111
tdfe_engine-kitupdate,period_ns,1.111
tdfe_engine-kitupdate,power_mw,60.1916
tdfe_engine-kitupdate,setup_slack_ns,0.049863
tdfe_engine-kitupdate,synth_cells,38282
tdfe_engine-kitupdate,timed_endpoints,27572
tdfe_engine-kitupdate,wire_length_um,300574
