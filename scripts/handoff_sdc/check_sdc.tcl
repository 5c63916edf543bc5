proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "HANDOFF_SDC_RESULT error $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path]} {
    puts "HANDOFF_SDC_RESULT missing $path"
    exit 1
  }
}

set level [setting LEVEL]
set corner [setting CORNER]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc_file [setting SDC]
set report [setting REPORT]
set macro_libs [setting MACRO_LIBS]
set block_libs [setting BLOCK_LIBS]
set seq_dir [setting SEQ_DIR]
set platform_dir [setting FLOW_HOME]/platforms/asap7

foreach path [concat $netlist $spef $sdc_file $macro_libs $block_libs] {
  require_file $path
}

# The kit's combinational libraries carry timing groups on output pins, which are known and harmless.
# Any other warning fails the check.
suppress_msg 1212

set code [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
    lassign [split $group _] kind stamp
    set name asap7sc7p5t_${kind}_${flavour}_${code}_nldm_$stamp.lib
    set directory $platform_dir/lib/NLDM
    if {$kind eq "SEQ" && $seq_dir ne ""} {
      set directory $seq_dir
    }
    set files [glob -nocomplain $directory/$name $directory/$name.gz]
    if {![llength $files]} {
      require_file $directory/$name
    }
    read_liberty [lindex $files 0]
  }
}
foreach path [concat $macro_libs $block_libs] {
  read_liberty $path
}

read_verilog $netlist
if {![link_design $level]} {
  puts "HANDOFF_SDC_RESULT error link of $level failed"
  exit 1
}
read_spef $spef
puts "HANDOFF_SDC_RESULT sdc begin"
read_sdc -echo $sdc_file
puts "HANDOFF_SDC_RESULT sdc end"

set handle [open $report w]
foreach {label path} [list netlist $netlist parasitics $spef constraints $sdc_file] {
  puts $handle [format "%-12s %s" $label $path]
}
close $handle

# what check_setup finds, a "setup_check count words" line for each finding and a "setup_check_item words
# name" line for each object that it lists
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set handle [open $report a]
puts -nonewline $handle $text
close $handle
set finding ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*?)\.?$} $line -> count words]} {
    set finding [string map {" " _} $words]
    puts "HANDOFF_SDC_RESULT setup_check $count $finding"
  } elseif {[string trim $line] ne "" && $finding ne ""} {
    puts "HANDOFF_SDC_RESULT setup_check_item $finding [string trim $line]"
  } elseif {[string trim $line] ne ""} {
    puts "HANDOFF_SDC_RESULT error unparsed check_setup line: $line"
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 >> $report

# A driver on a net without loads (test_mode in the bank) has nothing to annotate, and is listed apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
  puts "HANDOFF_SDC_RESULT error cannot read report_parasitic_annotation"
  exit 1
}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partly_annotated"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "HANDOFF_SDC_RESULT error no pin or port $name"
    exit 1
  }
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  puts "HANDOFF_SDC_RESULT [expr {$loads ? $section : "unloaded"}] $name"
}

foreach clock [all_clocks] {
  puts "HANDOFF_SDC_RESULT clock [get_name $clock] propagated [get_property $clock is_propagated]"
}
# worst slack in ns, with the path that sets it
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  set ends ""
  if {$path ne "" && abs([$path slack] - $worst) < 1e-15} {
    set ends "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
  puts "HANDOFF_SDC_RESULT $word [format %.6f [expr {$worst * 1e9}]] $ends"
}
puts "HANDOFF_SDC_RESULT end"
exit 0
