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
