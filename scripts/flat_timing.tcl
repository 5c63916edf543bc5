proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    puts "FLAT_TIMING missing $path"
    puts "FLAT_TIMING FAIL"
    exit 1
  }
}

set top [setting TOP sargasso_mje]
set block [setting BLOCK mje_bank]
set mode [setting MODE func]
set corner [setting CORNER slow]
set top_netlist [setting TOP_NETLIST build/$top/final.v]
set block_netlist [setting BLOCK_NETLIST build/$block/final.v]
set top_spef [setting TOP_SPEF build/$top/final_$corner.spef]
set block_spef [setting BLOCK_SPEF build/$block/final_$corner.spef]
set sdc_file [setting SDC_FILE constraints/$top.$mode.sdc]
set report [setting REPORT build/checks/flat_timing/${mode}_$corner.rpt]
set macros [setting MACROS {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}]
set path_count [setting PATH_COUNT 10]

foreach path [list $top_netlist $block_netlist $top_spef $block_spef $sdc_file] {
  require_file $path
}
file mkdir [file dirname $report]

# cells of all three flavours at the corner, macros from their typical view
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set corner_code [dict get {slow SS fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
    lassign [split $group _] kind stamp
    set name asap7sc7p5t_${kind}_${flavour}_${corner_code}_nldm_$stamp.lib
    set files [glob -nocomplain $platform_dir/lib/NLDM/$name $platform_dir/lib/NLDM/$name.gz]
    if {$files eq ""} {
      require_file $platform_dir/lib/NLDM/$name
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $macros {
  set path $platform_dir/lib/NLDM/$macro.lib
  require_file $path
  read_liberty $path
}

# both levels as netlists, the block's parasitics once for each copy
read_verilog $block_netlist
read_verilog $top_netlist
if {![link_design $top]} {
  puts "FLAT_TIMING link of $top failed"
  puts "FLAT_TIMING FAIL"
  exit 1
}
set copies [get_cells -filter "ref_name == $block"]
if {[llength $copies] == 0} {
  puts "FLAT_TIMING no instance of $block in $top"
  puts "FLAT_TIMING FAIL"
  exit 1
}

read_spef $top_spef
foreach copy $copies {
  read_spef -path [get_full_name $copy] $block_spef
}
# The SDC's port budgets count from the registers' mean clock arrival (at_mean_arrival), which is measured
# only where the tree is declared built, as sign-off does: without this, every budget counted from zero.
set ::clock_tree_built 1
read_sdc $sdc_file

# Both levels have built trees, so the clocks are propagated from the top's ports to every register. The top's
# SDC derates only its own macros, and the copies' SRAMs, with a typical view only, get the same margin here.
set_propagated_clock [all_clocks]
set macro_derate [setting MACRO_DERATE 0.10]
set block_macros [get_lib_cells -quiet [lmap macro $macros {string cat */ $macro}]]
if {[llength $block_macros] > 0} {
  set_timing_derate -early -cell_delay [expr {1.0 - $macro_derate}] $block_macros
  set_timing_derate -late -cell_delay [expr {1.0 + $macro_derate}] $block_macros
}

set copy_names [lmap copy $copies {get_full_name $copy}]
puts "FLAT_TIMING $top, mode $mode, corner $corner, copies of $block: $copy_names"

# report header and the run's inputs
set handle [open $report w]
puts $handle "Flat timing of $top, mode $mode, corner $corner"
puts $handle ""
foreach {label path} [list "top netlist" $top_netlist "block netlist" $block_netlist "top parasitics" $top_spef \
                          "block parasitics" $block_spef "constraints" $sdc_file] {
  puts $handle [format "%-18s %s" $label $path]
}
puts $handle [format "%-18s %s" "block copies" $copy_names]
puts $handle ""
close $handle

report_parasitic_annotation >> $report
check_setup -verbose >> $report

# A net without parasitics fails the run. A net at a partition edge counts as partly annotated, because the
# top's SPEF ends at the copy's pin and the block's SPEF starts there.
set handle [open $report r]
set text [read $handle]
close $handle
set unannotated 0
set partial 0
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated drivers} $text -> partial

# worst paths overall
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -fields {slew cap input_pins} \
  -digits 1 >> $report
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -fields {slew cap input_pins} \
  -digits 1 >> $report

# paths that cross a partition edge, into and out of each copy
set clock_pins [setting CLOCK_PINS clk]
set crossing_setup {}
set crossing_hold {}
foreach copy $copy_names {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $copy/*] {
    if {[lsearch -exact $clock_pins [get_property $pin lib_pin_name]] >= 0} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach {edge pins} [list into $inputs "out of" $outputs] {
    if {[llength $pins] == 0} {
      continue
    }
    foreach {delay list_name} {max crossing_setup min crossing_hold} {
      set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1]
      foreach path_end $ends {
        lappend $list_name [get_property $path_end slack]
      }
      set handle [open $report a]
      puts $handle "Worst $delay paths $edge $copy"
      close $handle
      report_checks -path_delay $delay -through $pins -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap input_pins} -digits 1 >> $report
    }
  }
}

# figures
proc lowest {values} {
  set result ""
  foreach value $values {
    if {$value eq "INF" || $value eq ""} {
      continue
    }
    if {$result eq "" || $value < $result} {
      set result $value
    }
  }
  return $result
}

proc slack_text {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format "%.1f %s%s" $value [sta::unit_scale_abbreviation time] [sta::unit_suffix time]]
}

# Register-to-register paths of both levels, partition-internal ones included.
proc worst_register_slack {delay} {
  set ends [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 1 -endpoint_path_count 1]
  set slacks {}
  foreach path_end $ends {
    lappend slacks [get_property $path_end slack]
  }
  return [lowest $slacks]
}

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set register_setup [worst_register_slack max]
set register_hold [worst_register_slack min]
set edge_setup [lowest $crossing_setup]
set edge_hold [lowest $crossing_hold]
set lines [list \
  "drivers without parasitics $unannotated, partly annotated $partial" \
  "worst setup slack [slack_text $setup_slack]" \
  "worst hold slack [slack_text $hold_slack]" \
  "worst setup slack register to register [slack_text $register_setup]" \
  "worst hold slack register to register [slack_text $register_hold]" \
  "worst setup slack across a partition edge [slack_text $edge_setup]" \
  "worst hold slack across a partition edge [slack_text $edge_hold]"]
set handle [open $report a]
foreach line $lines {
  puts $handle $line
  puts "FLAT_TIMING $line"
}
close $handle

# The verdict: every net annotated, and no miss on a register-to-register path or on a path across a
# partition edge. Paths from and to the top's own ports are reported, not judged: here their budgets
# count from the mean arrival over the registers of both levels, while sign-off, which judges them,
# counts from the top's own registers.
set failed [expr {$unannotated > 0}]
foreach value [list $register_setup $register_hold $edge_setup $edge_hold] {
  if {$value eq "" || $value < 0} {
    set failed 1
  }
}
puts "FLAT_TIMING report in $report"
if {$failed} {
  puts "FLAT_TIMING FAIL"
  exit 1
}
puts "FLAT_TIMING PASS"
exit 0
