# The wires that flow/eco_counters/route_held.tcl gave the changed nets, written into the placed database
# from its DEF, then antennas, fill and supply pins as in the release's ECO route (flow/lib/eco_route.tcl).
source flow/lib/common.tcl

read_db $build_dir/eco_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set handle [open $build_dir/eco_place_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle

set handle [open $build_dir/route_held.def]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set text [string range $text $start [string first "\nEND NETS" $text $start]]

# one DEF path after another onto the wire encoder: points, with '*' for the coordinate that repeats
# and an optional extension, vias by name, and the router's patches as rectangles
proc encode_net {net routing} {
  global tech
  set ndr [$net getNonDefaultRule]
  set tokens [regexp -all -inline {\S+} $routing]
  set count [llength $tokens]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set index 0
  set x 0
  set y 0
  set type ROUTED
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "+"} {
      set type [lindex $tokens [expr {$index + 1}]]
      incr index 2
    } elseif {$token eq "NEW"} {
      incr index
    } elseif {$token eq ";"} {
      break
    } else {
      error "route_splice: [$net getName]: unread word $token"
    }
    set layer [$tech findLayer [lindex $tokens $index]]
    if {$layer eq "NULL"} {
      error "route_splice: [$net getName]: no layer [lindex $tokens $index]"
    }
    incr index
    set taper 0
    if {[lindex $tokens $index] eq "TAPER"} {
      set taper 1
      incr index
    }
    if {$ndr ne "NULL" && !$taper && [$ndr getLayerRule $layer] ne "NULL"} {
      $encoder newPath $layer $type [$ndr getLayerRule $layer]
    } else {
      $encoder newPath $layer $type
    }
    while {$index < $count} {
      set token [lindex $tokens $index]
      if {$token in {NEW + ;}} {
        break
      }
      if {$token eq "("} {
        set close [lsearch -start $index $tokens ")"]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set index [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
        $encoder addRect $x0 $y0 $x1 $y1
        incr index 7
      } else {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [[ord::get_db_block] findVia $token]
          if {$via eq "NULL"} {
            error "route_splice: [$net getName]: no via $token"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
}

set spliced 0
foreach entry [lrange [split [string map [list "\n    - " "\x01"] $text] "\x01"] 1 end] {
  set name [lindex [split $entry " "] 0]
  if {![dict exists $changed $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_splice: $name is not in the placed database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set routed [string first "+ ROUTED" $entry]
  if {$routed < 0} {
    continue
  }
  encode_net $net [string range $entry $routed end]
  incr spliced
}
puts "route_splice: wires of $spliced of [dict size $changed] changed nets written"

# antennas, then the router again on the nets that took a diode, as in the release's ECO route
set route_options [list -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  if {[catch {detailed_route {*}$route_options} message]} {
    if {[string match "*DRT-1231*" $message]} {
      puts "route_splice: $message"
      exit 3
    }
    error $message
  }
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

write_db $build_dir/route.odb
