# Detailed routing of the second round's repair (flow/lib/eco.tcl) on the kept wiring: only the nets that
# the repair changed, and those near its cells, have had their wires taken up. The router stops with
# DRT-1231 when a pin has no access point inside the region it works on, often on a net that was not
# touched. This session then exits with status 3, the Makefile adds the pin's cell, as the log names it,
# to ECO_TAKE_UP (a file of cell names), and the next session takes up every signal wire on those cells
# too and routes again, as the sign-off help's section on ECOs describes. The Makefile falls back to the
# release's full reroute after a few stops, or when markers are left after the passes.
source flow/lib/common.tcl

set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final.odb"}]
set take_up_file $::env(ECO_TAKE_UP)

read_db $build_dir/eco_place.odb
set block [ord::get_db_block]

set cells {}
if {[file exists $take_up_file]} {
  set handle [open $take_up_file]
  set cells [split [string trim [read $handle]] "\n"]
  close $handle
}
set taken 0
foreach name $cells {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\\" ""} $name]]
  }
  if {$inst eq "NULL"} {
    error "route_retry: no cell $name in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
}
puts "route_retry: [llength $cells] cells from earlier stops, $taken more wires taken up"

# At most 30 passes: the release's full reroute of the second round was clean after 22 (run
# eco-counters-round2), and this route on the kept wiring stood at 85 markers after its tenth and
# eleventh passes (run eco-counters-make-1). Markers left after the passes exit with status 4, and the
# Makefile then runs the full reroute.
set route_options [list -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 30 -verbose 1]
file delete -force $build_dir/reports/eco_drc.rpt
if {[catch {detailed_route {*}$route_options} message]} {
  if {[string match "*DRT-1231*" $message]} {
    puts "route_retry: $message"
    exit 3
  }
  error $message
}
set handle [open $build_dir/reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
if {$markers > 0 || [file size $build_dir/reports/eco_drc.rpt] > 0} {
  puts "route_retry: $markers markers left after the router's passes"
  exit 4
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
