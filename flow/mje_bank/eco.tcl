# drivers over the slew limit on the extracted figures
size_slew_drivers

# From here on, nets that the repair changes are estimated from placement, and the others keep their
# extracted parasitics. Without a source, a net that repair_design splits keeps its extracted wire and
# is timed with its old load.
est::set_parasitics_src placement

# slew and capacitance with a tenth of each limit kept back for the reroute
repair_design -slew_margin 10 -cap_margin 10

# Setup is repaired to 20 ps past zero, because rerouting the repaired nets takes back part of what the
# estimate promised: a first round that stopped at zero ended 3.5 ps short once extracted again.
repair_timing -setup -hold -setup_margin 20 -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 5 -verbose
