set design sargasso_mje
set macros {fakeram_256x128 fakeregfile_128x64}
set blocks {mje_bank}

# synthesis
set clock_period 1176
set keep_units 1

# floorplan
set core_utilisation 0.56
set core_margin 2.16
set macro_halo 2.0
set bank_channel 5.4
set journal_strip_width 14.0

# pins and routing
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# The first detailed route of the top (run route-1) left most of its markers on M2 and M3 (spacing,
# end-of-line and shorts, 2,839 after the second pass): global routing keeps more of those tracks back.
set grt_layer_adjustments {M2 0.45 M3 0.40 M4 0.25 M5 0.20 M6 0.15 M7 0.15}

# scan, one chain a clock domain; the banks' chains are joined in the RTL
set scan_chains {{clk 0} {pclk 1}}

# placement
set place_density 0.70
