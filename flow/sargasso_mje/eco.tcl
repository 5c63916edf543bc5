# The first ECO route stopped on a pin beside a new buffer that had lost its access point (DRT-1231):
# the nets of cells this close to a changed cell are routed again too.
set eco_neighbour_um 1.0
# slew and capacitance first: the misses are on nets whose loads grew with the hold buffers of the
# global-route stage (a register file's write-enable fan-out in u_dirty, one request-station net)
repair_design

# Setup stood at +11.7 ps and hold at -2.3 ps (FF) before the first ECO of the routed top, so the repair
# keeps to what misses: setup below zero, hold below 3 ps. Each repaired cell is one more change for
# the router to take in, and the first ECO, which repaired setup to 20 ps past zero and hold to the
# 10 ps of the other stages, did not route to a clean database.
repair_timing -setup -hold -setup_margin 0 -hold_margin 3 -repair_tns 100 -max_buffer_percent 5 -verbose
