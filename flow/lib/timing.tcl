# Hold is repaired to 10 ps past zero at every stage, since flat timing at the top reads hold inside a
# partition a few ps worse than the partition alone.
set hold_margin 10

# Once the tree stands, the SDC is read again: its port delays then count from the registers' mean
# clock arrival, as sign-off reads them.
proc constrain_with_tree {} {
  global sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  free_scan_enable
  set_propagated_clock [all_clocks]
}

# slack by corner, slew and capacitance misses, one "key value" a line, and the worst paths
proc report_corners {stage} {
  global build_dir corners
  set prefix $build_dir/reports/$stage
  set handle [open ${prefix}_metrics.txt w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $handle "${corner}_setup_wns_ns [format %.3f [expr {[sta::worst_slack_scene $scene max] / 1e-9}]]"
    puts $handle "${corner}_setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene max] / 1e-9}]]"
    puts $handle "${corner}_hold_wns_ns [format %.3f [expr {[sta::worst_slack_scene $scene min] / 1e-9}]]"
    puts $handle "${corner}_hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene min] / 1e-9}]]"
  }
  puts $handle "max_slew_violations [sta::max_slew_violation_count]"
  puts $handle "max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts $handle "max_fanout_violations [sta::max_fanout_violation_count]"
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $handle "cells $cells"
  puts $handle "cell_area_um2 [format %.1f $area]"
  close $handle

  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
  report_clock_skew -digits 1 > ${prefix}_clock_skew.rpt
  report_clock_latency -digits 1 > ${prefix}_clock_latency.rpt
}
