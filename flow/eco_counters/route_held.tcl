# Detailed routing of the nets that the ECO changed (flow/eco_counters/place.tcl), every other wire held.
# The router takes no list of nets, and moves wires of other nets as it likes, so this scratch session
# reads the placed database's DEF (routing a database read from the .odb this way crashed) and makes
# each held net special, its wire turned into fixed shapes; the router then routes only the changed
# nets, on the guides that global routing gave them. Their wires are written for
# flow/eco_counters/route_splice.tcl. A stop on DRT-1231 exits with status 3, and so do markers left
# after the router's first passes: in run eco-counters-route-1 the held route stood at 2,942 markers
# after four passes (40 minutes), where the release's full route had 23.
source flow/lib/common.tcl

read_physical_libraries
read_def $build_dir/eco_place.def
read_guides $build_dir/eco_place.guide
set block [ord::get_db_block]

set handle [open $build_dir/eco_place_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle

set held 0
set shapes 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net clearGuides
  $net setSpecial
  incr held
}
puts "route_held: $held nets held as $shapes fixed shapes, [dict size $changed] nets to route"

set passes 5
set route_options [list -output_drc $build_dir/reports/held_drc.rpt -droute_end_iter $passes -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
  if {[string match "*DRT-1231*" $message]} {
    puts "route_held: $message"
    exit 3
  }
  error $message
}
set handle [open $build_dir/reports/held_drc.rpt]
set markers [regexp -all -line {bbox} [read $handle]]
close $handle
if {$markers > 0} {
  puts "route_held: $markers markers left after $passes passes"
  exit 3
}
write_def $build_dir/route_held.def
