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
# registers that port budgets count from, own (the top's, as in sign-off) or all (both levels)
set port_reference [setting PORT_REFERENCE own]

foreach path [list $top_netlist $block_netlist $top_spef $block_spef $sdc_file] {
  require_file $path
}
file mkdir [file dirname $report]

# The kit's clock gates give their falling arc a condition, an open gate. With scan_en held at 1 in shift the
# condition holds, the timer then passes no rising edge, and no register behind a gate is clocked. Sign-off
# reads the cells without that condition, and so does this script.
proc open_gate_arc {path} {
  set handle [open $path r]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $path
  }
  set copy [file dirname $::report]/liberty/[file tail [regsub {\.gz$} $path {}]]
  file mkdir [file dirname $copy]
  # sessions at one corner share the copy
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}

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
    if {$kind eq "SEQ"} {
      read_liberty [open_gate_arc [lindex $files 0]]
    } else {
      read_liberty [lindex $files 0]
    }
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

# Sign-off times the top with each copy as a macro, and at_mean_arrival leaves macros out, so the mean is
# over the top's own registers. Here sdc.tcl would count the copies' registers and every SRAM too, so once
# the SDC has sourced it, its register list drops them.
proc in_copy {name} {
  foreach copy $::copy_names {
    if {[string first "$copy/" $name] == 0} {
      return 1
    }
  }
  return 0
}

proc own_registers_only {command code result op} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies [concat $skip $::macros]] {
      dict for {pin corners} $pins {
        if {![in_copy [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}

set copy_names [lmap copy $copies {get_full_name $copy}]
if {$port_reference eq "own"} {
  trace add execution source leave own_registers_only
} elseif {$port_reference ne "all"} {
  puts "FLAT_TIMING unknown PORT_REFERENCE $port_reference"
  puts "FLAT_TIMING FAIL"
  exit 1
}
read_sdc $sdc_file
if {$port_reference eq "own"} {
  trace remove execution source leave own_registers_only
}

# the reference pins that the SDC's budgets took
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  lappend references $clock $pin
}
if {[llength $references] == 0} {
  puts "FLAT_TIMING no port budget counts from a register"
  puts "FLAT_TIMING FAIL"
  exit 1
}
if {$port_reference eq "own"} {
  foreach {clock pin} $references {
    if {[in_copy $pin]} {
      puts "FLAT_TIMING port budgets on $clock count from $pin, inside a copy"
      puts "FLAT_TIMING FAIL"
      exit 1
    }
  }
}

# Both levels have built trees, so the clocks are propagated from the top's ports to every register. The top's
# SDC derates only its own macros, and the copies' SRAMs, with a typical view only, get the same margin here.
set_propagated_clock [all_clocks]
set macro_derate [setting MACRO_DERATE 0.10]
set block_macros [get_lib_cells -quiet [lmap macro $macros {string cat */ $macro}]]
if {[llength $block_macros] > 0} {
  set_timing_derate -early -cell_delay [expr {1.0 - $macro_derate}] $block_macros
  set_timing_derate -late -cell_delay [expr {1.0 + $macro_derate}] $block_macros
}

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
puts $handle [format "%-18s %s" "port reference" "$port_reference registers"]
foreach {clock pin} $references {
  set line "$clock from $pin, nearest the mean arrival of [format %.1f [mean_clock_arrival $clock]] ps"
  puts $handle [format "%-18s %s" "" $line]
  puts "FLAT_TIMING port budgets on $line"
}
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

# paths from and to the top's own ports
set port_setup {}
set port_hold {}
foreach {side label pins} [list -from "from the inputs" [all_inputs -no_clocks] -to "to the outputs" [all_outputs]] {
  foreach {delay list_name} {max port_setup min port_hold} {
    set ends [find_timing_paths -path_delay $delay $side $pins -group_path_count 1 -endpoint_path_count 1]
    foreach path_end $ends {
      lappend $list_name [get_property $path_end slack]
    }
    set handle [open $report a]
    puts $handle "Worst $delay paths $label of $top"
    close $handle
    report_checks -path_delay $delay $side $pins -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap input_pins} -digits 1 >> $report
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
set port_setup [lowest $port_setup]
set port_hold [lowest $port_hold]
set lines [list \
  "drivers without parasitics $unannotated, partly annotated $partial" \
  "worst setup slack [slack_text $setup_slack]" \
  "worst hold slack [slack_text $hold_slack]" \
  "worst setup slack register to register [slack_text $register_setup]" \
  "worst hold slack register to register [slack_text $register_hold]" \
  "worst setup slack across a partition edge [slack_text $edge_setup]" \
  "worst hold slack across a partition edge [slack_text $edge_hold]" \
  "worst setup slack from or to a port [slack_text $port_setup]" \
  "worst hold slack from or to a port [slack_text $port_hold]"]
set handle [open $report a]
foreach line $lines {
  puts $handle $line
  puts "FLAT_TIMING $line"
}
close $handle

# The verdict: every net annotated, and no miss on any path, ports included.
set failed [expr {$unannotated > 0}]
foreach value [list $setup_slack $hold_slack $register_setup $register_hold $edge_setup $edge_hold $port_setup \
                   $port_hold] {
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
