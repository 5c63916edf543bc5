# slew and capacitance first, then setup and hold against the extracted parasitics
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 2 -verbose
