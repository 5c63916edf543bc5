# Detailed routing of an ECO, on the database that flow/lib/eco.tcl placed: the wires of every changed
# net were taken up there and global routing gave them new guides.
#
# The router stops with DRT-1231 when a pin has no access point inside the region it works on. This
# session then exits with status 3, and the Makefile runs it again with ECO_REROUTE_ALL set, which
# takes up every signal wire and routes the whole level again on the kept guides. A fresh session
# is used for that because the router's state after the stop is not reused.
source flow/lib/common.tcl

# the database this stage ends with: final.odb, or what ECO_OUTPUT names where a later stage follows
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final.odb"}]

read_db $build_dir/eco_place.odb
set block [ord::get_db_block]

if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"} {
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco_route: every signal wire taken up ($taken nets), routed again on the kept guides"
}

set route_options [list -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
  if {[string match "*DRT-1231*" $message]} {
    puts "eco_route: $message"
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
