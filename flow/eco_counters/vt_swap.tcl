# The last repair of the ECO, on its routed database and the parasitics extracted from it: each driver
# of a pin over the slew limit, and each cell on a path that misses setup, is swapped to the next faster
# threshold voltage of the same cell (R to L, L to SL). The kit's three flavours of a cell share their
# size and pins, so no cell moves and no wire changes, and the extracted parasitics stay exact.
#
# Every round of full rerouting moves some wires: after the second round, 16 pins stood over the slew
# limit, six of them on released nets that the reroute had led through the counters' area and ten on
# new nets at 331 to 343 ps (run eco-counters-round2), while any repair that adds a cell needs another
# route. A swap is kept only if hold at every corner stays at or above the smaller of its value before
# the swap and the stages' hold margin.
source flow/lib/common.tcl
source flow/lib/timing.tcl

read_db $::env(SOURCE_DB)
read_timing_libraries
constrain_with_tree
set_parasitic_layers
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner_code($corner).spef
}
set block [ord::get_db_block]

# the kit's default_max_transition, which sign-off holds every pin to, with 5% kept back for the
# difference between this extraction and sign-off's own
set slew_limit_ps 320
set slew_target_ps [expr {0.95 * $slew_limit_ps}]
set faster {R L L SL}

proc worst_hold {} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  return $worst
}
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc report_state {tag} {
  puts [format "vt_swap: %s setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $tag \
    [worst_setup] [worst_hold] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# the next faster flavour of an instance's cell, or "" where there is none
proc faster_master {inst} {
  global faster
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return ""
  }
  if {![dict exists $faster $flavour]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $faster $flavour]]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]
      || [$master getHeight] != [[$inst getMaster] getHeight]} {
    return ""
  }
  return $master
}

set swaps {}
set refused {}
# inst is the timer's instance
proc try_swap {sta_inst reason} {
  global swaps refused hold_margin
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [faster_master $inst]
  if {$master eq ""} {
    lappend refused "[$inst getName] [[$inst getMaster] getName] $reason: no faster flavour"
    return 0
  }
  set old [[$inst getMaster] getName]
  set hold_before [worst_hold]
  replace_cell $sta_inst [$master getName]
  set hold_after [worst_hold]
  if {$hold_after < min($hold_before, $hold_margin)} {
    replace_cell $sta_inst $old
    lappend refused [format "%s %s %s: hold %.1f ps after the swap" [$inst getName] $old $reason $hold_after]
    return 0
  }
  lappend swaps "[$inst getName] $old [$master getName] $reason"
  puts "vt_swap: [$inst getName] $old to [$master getName] for $reason"
  return 1
}

report_state before

# slew: the drivers of every pin within the target, signal nets only, until none is left or no
# swap helps
for {set round 0} {$round < 3} {incr round} {
  set_max_transition $slew_target_ps [current_design]
  sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set_max_transition $slew_limit_ps [current_design]
  set changed 0
  set seen [dict create]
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
      set cell [get_cells -of_objects $driver]
      if {[dict exists $seen [get_full_name $cell]]} {
        continue
      }
      dict set seen [get_full_name $cell] 1
      incr changed [try_swap $cell "slew at [get_full_name $pin]"]
    }
  }
  report_state "slew round $round"
  if {$changed == 0} {
    break
  }
}

# setup: the cells of the worst failing paths, a round at a time. The cells are gathered before any is
# swapped, since a swap rebuilds the timing graph under the paths.
for {set round 0} {$round < 20 && [worst_setup] < 0} {incr round} {
  set seen [dict create]
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $seen [$inst getName]] || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      dict set seen [$inst getName] 1
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      lappend cells $cell
    }
  }
  set changed 0
  foreach cell $cells {
    incr changed [try_swap $cell "setup"]
  }
  report_state "setup round $round"
  if {$changed == 0} {
    break
  }
}

report_state after

# The nets that still carry a pin over the target after the swaps, for the second round's buffering
# (flow/eco_counters/slew_buffer.tcl): a line each with the net's database name, its worst pin and that
# pin's slew. A swap cannot help where the driver is a register or has no faster flavour, nor where the
# route led the net far round the counters' area.
set_max_transition $slew_target_ps [current_design]
sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
set_max_transition $slew_limit_ps [current_design]
set slew_nets [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK" || [dict exists $slew_nets [$db_net getName]]} {
    continue
  }
  dict set slew_nets [$db_net getName] "$pin_name $slew"
}
set handle [open $build_dir/reports/slew_nets.txt w]
dict for {name worst} $slew_nets {
  puts $handle "$name $worst"
}
close $handle
puts "vt_swap: [dict size $slew_nets] nets with a pin over [format %.0f $slew_target_ps] ps after the swaps"
set handle [open $build_dir/reports/vt_swaps.txt w]
foreach entry $swaps {
  puts $handle $entry
}
close $handle
set handle [open $build_dir/reports/vt_refused.txt w]
foreach entry $refused {
  puts $handle $entry
}
close $handle
puts "vt_swap: [llength $swaps] cells swapped, [llength $refused] refused"
# Whether the swapped database meets setup, hold and the electrical limits, for the rule that may stop
# here. Hold must stand at 5 ps or more, since flat timing read paths out of a partition up to 4.5 ps
# worse than the partition's Liberty view did (flow/sargasso_mje/eco.tcl).
set clean [expr {[worst_setup] >= 0 && [worst_hold] >= 5 && [sta::max_slew_violation_count] == 0
  && [sta::max_capacitance_violation_count] == 0}]
set handle [open $build_dir/reports/vt_swap_status.txt w]
puts $handle [expr {$clean ? "met" : "missed"}]
close $handle
puts "vt_swap: [expr {$clean ? {setup, hold, slew and capacitance met} : {misses left}}]"

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/vt_swap_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/vt_swap_hold.rpt
report_check_types -max_slew -max_capacitance -digits 1 -violators > $build_dir/reports/vt_swap_drv.rpt

write_db $::env(TARGET_DB)
