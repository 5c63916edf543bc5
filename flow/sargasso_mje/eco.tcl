# slew and capacitance first, then setup and hold against the extracted parasitics
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 2 -verbose

# The first ECO route stopped on a pin beside a new buffer that had lost its access point (DRT-1231):
# the nets of cells this close to a changed cell are routed again too.
set eco_neighbour_um 1.0
