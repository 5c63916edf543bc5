source flow/lib/common.tcl

read_db $build_dir/grt.odb
read_timing_libraries
set_parasitic_layers

set route_options [list -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# antennas, then the router again on the nets that took a diode
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $build_dir/reports/route_antennas.rpt

write_db $build_dir/route.odb
