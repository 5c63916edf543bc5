source flow/lib/common.tcl
source flow/lib/scan.tcl

read_db $build_dir/floorplan.odb
read_timing_libraries
read_sdc $sdc_file
free_scan_enable
set_parasitic_layers
set_dont_use $dont_use_cells

# rough placement to order the scan chains and the pins
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains 10.0 $build_dir/reports/scan_chains.rpt
# the floorplan's pin regions are kept in the database
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

buffer_ports
global_placement -timing_driven -routability_driven -density $place_density
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high_cell/H]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
