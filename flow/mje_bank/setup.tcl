set design mje_bank
set macros {fakeram_256x64}
set blocks {}

# synthesis
set clock_period 1176
set keep_units 1

# floorplan
set core_utilisation 0.56
set aspect_ratio 1.2
set core_margin 1.08
set macro_halo 2.0
set read_strip_width 24.0

# pins and routing
set pin_hor_layers M4
set pin_ver_layers M5
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set power_pin_layer M6

# scan, one domain
set scan_chains {{clk 0} {clk 1}}

# placement
set place_density 0.70
