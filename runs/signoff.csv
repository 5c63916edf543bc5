name,figure,value
mje_bank,cell_area_um2,3269.23
mje_bank,core_area_um2,10529.3
mje_bank,die_area_um2,10979.1
mje_bank,excepted_endpoints,0
mje_bank,exceptions,2
mje_bank,hold_slack_ns,0.007971
mje_bank,period_ns,1.176
mje_bank,power_mw,25.4506
mje_bank,setup_slack_ns,0.017365
mje_bank,synth_cells,24874
mje_bank,timed_endpoints,15078
mje_bank,wire_length_um,136799
