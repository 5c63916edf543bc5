# Timing of a routed top from its extracted parasitics, as the ECO stage reads it (flow/lib/eco.tcl): the
# released database before the change and the changed one after it, in the same terms.
source flow/lib/common.tcl
source flow/lib/timing.tcl

set source_dir $::env(ECO_REPORT_DIR)
set tag $::env(ECO_REPORT_TAG)
read_db $source_dir/final.odb
read_timing_libraries
constrain_with_tree
set_parasitic_layers
foreach corner $corners {
  read_spef -corner $corner $source_dir/${design}_$corner.spef
}

set prefix $build_dir/reports/$tag
set handle [open ${prefix}_metrics.txt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "timing: %s %s setup %.1f ps, hold %.1f ps" $tag $corner $setup $hold]
  puts $handle [format "%s_setup_wns_ps %.1f" $corner $setup]
  puts $handle [format "%s_setup_tns_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $handle [format "%s_hold_wns_ps %.1f" $corner $hold]
  puts $handle [format "%s_hold_tns_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
sta::with_output_to_variable slew_report { report_check_types -max_slew -digits 1 }
set worst_slew ""
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
    set worst_slew "$slew ps at $pin"
    break
  }
}
puts "timing: $tag $slew_misses slew and $capacitance_misses capacitance misses, worst slew $worst_slew"
puts $handle "max_slew_violations $slew_misses"
puts $handle "max_capacitance_violations $capacitance_misses"
puts $handle "worst_slew_ps [lindex $worst_slew 0]"
close $handle

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -digits 1 > ${prefix}_drv.rpt
