# slew and capacitance first, then setup and hold against the extracted parasitics
repair_design

# Setup is repaired to 20 ps past zero, because rerouting the repaired nets takes back part of what the
# estimate promised: a first round that stopped at zero ended 3.5 ps short once extracted again.
repair_timing -setup -hold -setup_margin 20 -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 5 -verbose
