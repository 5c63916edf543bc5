source flow/lib/common.tcl
source flow/lib/timing.tcl

read_db $build_dir/place.odb
read_timing_libraries
read_sdc $sdc_file
free_scan_enable
set_parasitic_layers
set_dont_use $dont_use_cells

source flow/$level/clock.tcl
estimate_parasitics -placement
detailed_placement

# timing repair against the built tree, at the slow and the fast corner together
constrain_with_tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 25 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_corners cts

write_db $build_dir/cts.odb
