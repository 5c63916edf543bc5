source flow/lib/common.tcl

# unit of a pin or instance: its hierarchy above the cell
proc unit_of {name} {
  set parts [split [string map {"\\/" "\x01"} $name] /]
  if {[llength $parts] <= 2} {
    return "(top)"
  }
  return [string map {"\x01" "/"} [join [lrange $parts 0 end-2] /]]
}

proc report_paths_by_unit {file count} {
  set handle [open $file w]
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set pairs [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list $slack 0]
    }
    lassign [dict get $pairs $key] worst number
    dict set pairs $key [list [expr {min($worst, $slack)}] [expr {$number + 1}]]
    puts $handle [format "%9.1f  %s  ->  %s" $slack $start $end]
  }
  puts $handle "\nworst slack and endpoints among these paths, by unit pair"
  foreach entry [lsort -real -index 1 [lmap {key value} $pairs {list $key [lindex $value 0] [lindex $value 1]}]] {
    lassign $entry key worst number
    puts $handle [format "%9.1f  %5d  %s" $worst $number $key]
  }
  close $handle
}

# timing, area and cell figures of a stage, one "key value" a line
proc report_stage {stage} {
  global build_dir
  set prefix $build_dir/reports/$stage
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
  report_paths_by_unit ${prefix}_paths_by_unit.rpt 3000

  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set handle [open ${prefix}_metrics.txt w]
  puts $handle "setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] / 1e-9}]]"
  puts $handle "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] / 1e-9}]]"
  puts $handle "hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] / 1e-9}]]"
  puts $handle "cells $cells"
  puts $handle "cell_area_um2 [format %.1f $cell_area]"
  puts $handle "macro_area_um2 [format %.1f $macro_area]"
  puts $handle "core_area_um2 [format %.1f $core_area]"
  puts $handle "utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
  puts $handle "slvt_pct [format %.1f [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]"
  close $handle
}

# a fresh session on the saved database, as sign-off reads it
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
read_timing_libraries
set problems {}

# A constraint that matches nothing, an unconstrained endpoint or an unconnected supply fails the stage.
sta::redirect_string_begin
read_sdc $sdc_file
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[string match "*not found*" $line]} {
    lappend problems "constraints: [string trim $line]"
  }
}
# Ports bounded by set_max_delay alone (the asynchronous resets) show as missing an input delay; they are
# listed in the report, and only the checks below fail the stage.
check_setup -verbose > $build_dir/reports/${stage}_check_setup.rpt
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[string match "Warning:*" $line]} {
    lappend problems "check_setup: [string trim $line]"
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || $message == 0} {
    lappend problems "supply: $net fails check_power_grid $message"
  }
}

set_parasitic_layers
estimate_parasitics -placement
report_stage $stage

# congestion of a first global route, not kept
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

set handle [open $build_dir/reports/${stage}_flow_checks.txt w]
foreach problem $problems {
  puts $handle $problem
}
close $handle
if {[llength $problems]} {
  error "[llength $problems] flow checks failed, see $build_dir/reports/${stage}_flow_checks.txt"
}
