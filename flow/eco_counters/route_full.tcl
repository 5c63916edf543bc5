# The ECO's full reroute: every signal wire is taken up and routed again on the kept guides, as in the
# release's flow/lib/eco_route.tcl with ECO_REROUTE_ALL, but the clock nets keep their wiring. Run
# so-eco-1 found three clock pins of one register-tree leaf in u_evict_merge at 145.85 ps of slew at TT
# against 60 ps after that reroute, which had taken up the clock wires too; the clock nets that the ECO
# changed have no wire on the placed database and are routed with the rest. The router may still move
# a kept clock wire where it must.
#
# DRT-1231 (a pin without an access point) exits with status 3, and the Makefile then runs the release's
# reroute of every wire.
source flow/lib/common.tcl

set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final.odb"}]

read_db $build_dir/eco_place.odb
set block [ord::get_db_block]

set taken 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr taken
}
puts "route_full: $taken signal wires taken up, $kept clock nets keep their wiring"
if {$kept == 0} {
  error "route_full: no clock net with wiring in $build_dir/eco_place.odb"
}

set route_options [list -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
  if {[string match "*DRT-1231*" $message]} {
    puts "route_full: $message"
    exit 3
  }
  error $message
}

# antennas, then the router again on the nets that took a diode, as in the main route
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/$eco_output
