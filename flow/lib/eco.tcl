source flow/lib/common.tcl
source flow/lib/timing.tcl

# the database this stage ends with: final.odb, or what ECO_OUTPUT names where a later stage follows
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final.odb"}]

read_db $build_dir/fill.odb
read_timing_libraries
constrain_with_tree
set_parasitic_layers
set_dont_use $dont_use_cells
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner_code($corner).spef
}

# The fanout count of report_corners crashes the timer once a SPEF is read, so the ECO keeps to slack,
# slew and capacitance.
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_drv.rpt

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" \
  [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  puts "eco: nothing to repair, the routed database is final"
  write_db $build_dir/$eco_output
  exit
}

# the kit's default_max_transition, which sign-off holds every pin to
set slew_limit_ps 320

# Each buffer or inverter that drives a pin within 10% of the slew limit on the extracted figures is
# given at least twice its drive. repair_design estimates wires from placement or wire load and misses
# such nets, and the sizing changes no wire, so the nets keep their extracted parasitics. The margin is
# what rerouting every wire took back: two APB mask nets at 319 ps before the ECO stood at 321 and
# 327 ps after it (ECO of commit 1554aa0), and with 5% an inverter to lq_set[10] reached 322 ps
# (ECO of commit ee637d5).
proc size_slew_drivers {} {
  global slew_limit_ps
  set_max_transition [expr {0.90 * $slew_limit_ps}] [current_design]
  sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set_max_transition $slew_limit_ps [current_design]
  set upsized {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set cell [get_property $inst ref_name]
      if {![regexp {^(BUF|INV)x([0-9]+)[a-z]*_ASAP7_75t_(.+)$} $cell -> kind size flavour]} {
        continue
      }
      set name [get_full_name $inst]
      if {[lsearch -exact $upsized $name] >= 0} {
        continue
      }
      foreach larger {3 4 5 6 8 10 12} {
        if {$larger < 2 * $size} {
          continue
        }
        set candidates [get_lib_cells -quiet */${kind}x${larger}*_ASAP7_75t_$flavour]
        if {[llength $candidates]} {
          set target [get_name [lindex $candidates 0]]
          replace_cell $inst $target
          lappend upsized $name
          puts "eco: $name $cell to $target for [get_full_name $pin]"
          break
        }
      }
    }
  }
}

# cells as they stand, to find what the repair added, resized or moved
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
source flow/$level/eco.tcl

# Only new and resized cells move: the others are locked while the placement is legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new wiring for every net on a changed cell, and, within eco_neighbour_um of one (the level's setup),
# on its neighbours too: a new cell beside an old pin can leave that pin without an access point
# (DRT-1231) while the pin's old wire stands.
set changed_nets [dict create]
set changed_boxes {}
proc add_inst_nets {inst} {
  upvar changed_nets changed_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  add_inst_nets $inst
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set neighbour_dbu 0
if {[info exists eco_neighbour_um]} {
  set neighbour_dbu [expr {round($eco_neighbour_um * [$block getDbUnitsPerMicron])}]
}
if {$neighbour_dbu > 0} {
  # changed cells binned on a grid of 10 um, then every cell checked against the bins it touches
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach box $changed_boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {($x0 - $neighbour_dbu) / $bin}]} {$bx <= ($x1 + $neighbour_dbu) / $bin} {incr bx} {
      for {set by [expr {($y0 - $neighbour_dbu) / $bin}]} {$by <= ($y1 + $neighbour_dbu) / $bin} {incr by} {
        dict lappend bins "$bx $by" $box
      }
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set near 0
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && !$near} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && !$near} {incr by} {
        if {![dict exists $bins "$bx $by"]} {
          continue
        }
        foreach other [dict get $bins "$bx $by"] {
          lassign $other a0 b0 a1 b1
          if {$x0 <= $a1 + $neighbour_dbu && $x1 >= $a0 - $neighbour_dbu && $y0 <= $b1 + $neighbour_dbu
              && $y1 >= $b0 - $neighbour_dbu} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      add_inst_nets $inst
      incr neighbours
    }
  }
  puts "eco: $neighbours cells within $eco_neighbour_um um of a changed cell"
}
puts "eco: [dict size $changed_nets] nets rerouted"
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The placed ECO is routed in a session of its own (flow/lib/eco_route.tcl).
write_db $build_dir/eco_place.odb
