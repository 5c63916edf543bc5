# Placement and repair of the netlist change (flow/eco_counters/netlist.tcl). Only the new cells and those
# that the repair adds or resizes move; every other cell is locked while the placement is legalised. The
# nets are timed by the released database's extracted parasitics, but those whose pins changed, which
# are estimated from placement, as in the release's ECO (flow/lib/eco.tcl).
source flow/lib/common.tcl
source flow/lib/timing.tcl

read_db $build_dir/netlist.odb
read_timing_libraries
constrain_with_tree
set_parasitic_layers
set_dont_use $dont_use_cells
# the released parasitics name the nets and pins that the netlist change removed
suppress_message STA 1648
suppress_message STA 1650
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_DIR)/${design}_$corner.spef
}
unsuppress_message STA 1648
unsuppress_message STA 1650
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the release's sizing of drivers near the slew limit, read from its ECO script so that both stay one
set handle [open flow/lib/eco.tcl]
set proc_text ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set slew_limit_ps } $line]} {
    eval $line
  } elseif {[string match "proc size_slew_drivers *" $line] || $proc_text ne ""} {
    append proc_text $line "\n"
    if {[info complete $proc_text]} {
      eval $proc_text
      set proc_text ""
    }
  }
}
close $handle

set handle [open $build_dir/reports/eco_added_cells.txt]
set added [lmap line [split [string trim [read $handle]] "\n"] {lindex $line 0}]
close $handle
set handle [open $build_dir/netlist_nets.txt]
set netlist_nets [split [string trim [read $handle]] "\n"]
close $handle

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Each new cell starts at the mean of what it connects to: a net driven by an old cell pulls towards
# that driver only, a net that a new cell drives towards all its pins. A few rounds settle the cones.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set is_new [dict create]
foreach name $added {
  dict set is_new $name 1
}
set anchors [dict create]
set links [dict create]
foreach name $added {
  set inst [$block findInst $name]
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && ![dict exists $is_new [$driver getName]]} {
      lappend fixed [centre $driver]
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $is_new [$other_inst getName]]} {
        lappend moving [$other_inst getName]
      } else {
        lappend fixed [centre $other_inst]
      }
    }
  }
  dict set anchors $name $fixed
  dict set links $name $moving
}
set position [dict create]
set all_x 0.0
set all_y 0.0
set all_count 0
dict for {name fixed} $anchors {
  foreach point $fixed {
    set all_x [expr {$all_x + [lindex $point 0]}]
    set all_y [expr {$all_y + [lindex $point 1]}]
    incr all_count
  }
}
foreach name $added {
  set fixed [dict get $anchors $name]
  if {[llength $fixed]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 0}]] / double([llength $fixed])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 1}]] / double([llength $fixed])}]
  } else {
    set x [expr {$all_x / $all_count}]
    set y [expr {$all_y / $all_count}]
  }
  dict set position $name [list $x $y]
}
for {set round 0} {$round < 40} {incr round} {
  foreach name $added {
    set points [dict get $anchors $name]
    foreach other [dict get $links $name] {
      lappend points [dict get $position $other]
    }
    if {[llength $points] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    dict set position $name [list $x $y]
  }
}
foreach name $added {
  set inst [$block findInst $name]
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Only new and resized cells move: the others are locked while the placement is spread or legalised.
proc lock_unchanged {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc legalise {} {
  set locked [lock_unchanged]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The new cells are legalised with two sites of room on either side. Legalised without it, they filled
# a 10 um square of the register block to 90% of its area (67% in the release), and the full route of
# that placement stood at 1,706 markers after seven passes, where the release's had ended clean after
# eight (run eco-counters-route-2). With one site that square stood at 84%, with two at 77%.
set_placement_padding -instances [get_cells $added] -left 2 -right 2
legalise

# The release's repair: drivers near the limit on the extracted figures sized first, then the changed
# nets estimated from placement, slew repaired with a fifth of the limit kept back, hold to 10 ps. The
# nets that the netlist change made or touched are marked for the estimate by connecting one of their
# pins again, since the change was made in another session.
size_slew_drivers
est::set_parasitics_src placement
foreach name $netlist_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -hold -setup_margin 5 -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 5 \
  -verbose
legalise

foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "place: %s setup %.1f ps, hold %.1f ps after repair" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts [format "place: %d slew and %d capacitance misses after repair" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]

# cells the repair added, resized or moved, beside the netlist change
set repair_added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {![dict exists $is_new $name]} {
      lappend repair_added "$name [[$inst getMaster] getName]"
    }
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  } elseif {$location ne [$inst getLocation]} {
    lappend moved "$name $location [$inst getLocation]"
  }
}
puts "place: [llength $repair_added] cells added by the repair, [llength $resized] resized, [llength $moved] moved"
foreach {file entries} [list repair_added $repair_added resized $resized moved $moved] {
  set handle [open $build_dir/reports/eco_$file.txt w]
  foreach entry [lsort $entries] {
    puts $handle $entry
  }
  close $handle
}

# New wiring for every net with a changed pin, and within eco_neighbour_um of a changed cell for the
# nets of the neighbours too: a new cell beside an old pin can leave that pin without an access point
# (DRT-1231) while the pin's old wire stands. The neighbours' clock nets keep their wiring, since no
# register moves: rerouted, a leaf of u_evict_merge came out at 145.85 ps of clock slew at TT against
# 60 ps (run so-eco-1).
set eco_neighbour_um 1.0
set changed_nets [dict create]
foreach name $netlist_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
proc add_inst_nets {inst {kept {POWER GROUND}}} {
  upvar changed_nets changed_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni $kept} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set bin [expr {10 * $dbu}]
set neighbour_dbu [expr {round($eco_neighbour_um * $dbu)}]
set bins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  add_inst_nets $inst
  set box [$inst getBBox]
  set grown [list [expr {[$box xMin] - $neighbour_dbu}] [expr {[$box yMin] - $neighbour_dbu}] \
    [expr {[$box xMax] + $neighbour_dbu}] [expr {[$box yMax] + $neighbour_dbu}]]
  lassign $grown x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins "$bx $by" $grown
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin && !$near} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin && !$near} {incr by} {
      if {![dict exists $bins "$bx $by"]} {
        continue
      }
      foreach other [dict get $bins "$bx $by"] {
        lassign $other a0 b0 a1 b1
        if {[$box xMin] <= $a1 && [$box xMax] >= $a0 && [$box yMin] <= $b1 && [$box yMax] >= $b0} {
          set near 1
          break
        }
      }
    }
  }
  if {$near && [[$inst getMaster] getType] eq "CORE"} {
    add_inst_nets $inst {POWER GROUND CLOCK}
    incr neighbours
  }
}
puts "place: $neighbours cells within $eco_neighbour_um um of a changed cell"
puts "place: [dict size $changed_nets] nets to route again"
set handle [open $build_dir/eco_place_nets.txt w]
dict for {name net} $changed_nets {
  puts $handle $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle

# Global routing of the whole level again, with the release's settings (flow/lib/global_route.tcl). The
# incremental route of the changed nets on the released guides had not ended after 55 minutes, still
# ripping up nets around the new cells (run eco-counters-place-1).
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt -verbose

# every net to be routed has its guides
set unguided {}
dict for {name net} $changed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "place: [llength $unguided] nets have no global route: [lrange $unguided 0 9]"
}

write_db $build_dir/eco_place.odb

# the scratch session that routes the changed nets alone reads the placement from DEF
write_def $build_dir/eco_place.def
write_guides $build_dir/eco_place.guide
