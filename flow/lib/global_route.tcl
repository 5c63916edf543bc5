source flow/lib/common.tcl
source flow/lib/timing.tcl

read_db $build_dir/cts.odb
read_timing_libraries
constrain_with_tree
set_parasitic_layers
set_dont_use $dont_use_cells

# A quarter of each layer's tracks is kept back for the detailed router, or what the level's setup gives
# layer by layer.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
if {[info exists grt_layer_adjustments]} {
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
pin_access
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 25 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repair_timing.rpt
check_placement -verbose

repair_antennas -iterations 3
check_antennas -report_file $build_dir/reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_corners grt

write_db $build_dir/grt.odb
write_guides $build_dir/grt.guide
