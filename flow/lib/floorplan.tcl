source flow/lib/common.tcl
source flow/lib/scan.tcl

read_physical_libraries
read_timing_libraries
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file

source flow/$level/floorplan.tcl

replace_scan_flops
report_design_area > $build_dir/reports/floorplan_area.rpt
write_db $build_dir/floorplan.odb
