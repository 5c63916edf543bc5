source flow/lib/common.tcl
source flow/lib/timing.tcl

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
  write_db $build_dir/final.odb
  exit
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

# new wiring for every net on a changed cell
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "eco: [dict size $changed_nets] nets rerouted"
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/final.odb
