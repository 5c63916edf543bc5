name,figure,value
mje_bank,bench_cycles,17668
mje_bank,bench_evictions_per_kcycle,1738
mje_bank,bench_lookup_cycles,11
mje_bank,bench_updates_per_kcycle,1750
mje_bank,cell_area_um2,3143.29
mje_bank,core_area_um2,10432.3
mje_bank,die_area_um2,10880.2
mje_bank,excepted_endpoints,0
mje_bank,exceptions,2
mje_bank,hold_slack_ns,0.00488
mje_bank,period_ns,1.176
mje_bank,power_mw,25.347
mje_bank,setup_slack_ns,0.022261
mje_bank,synth_cells,23930
mje_bank,timed_endpoints,14502
mje_bank,wire_length_um,131704
sargasso_mje,bench_cycles,17668
sargasso_mje,bench_evictions_per_kcycle,1738
sargasso_mje,bench_lookup_cycles,11
sargasso_mje,bench_updates_per_kcycle,1750
sargasso_mje,cell_area_um2,5717.31
sargasso_mje,core_area_um2,59227.5
sargasso_mje,die_area_um2,61350.3
sargasso_mje,excepted_endpoints,348
sargasso_mje,exceptions,15
sargasso_mje,hold_slack_ns,0.006763
sargasso_mje,max_delays_ns,1.176
sargasso_mje,period_ns,1.176
sargasso_mje,power_mw,138.987
sargasso_mje,setup_slack_ns,0.018534
sargasso_mje,synth_cells,37457
sargasso_mje,timed_endpoints,28284
sargasso_mje,wire_length_um,402488
