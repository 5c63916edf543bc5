source flow/lib/common.tcl
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "one corner a session, CORNERS is $corners"
}

# The sequential cells come from the copies in SEQ_DIR, without the condition on the clock gates'
# falling arc (clock_gate_liberty.py), as sign-off reads them.
rename corner_libs kit_corner_libs
proc corner_libs {corner {flavours ""}} {
  lmap path [kit_corner_libs $corner $flavours] {
    if {[string match *_SEQ_* [file tail $path]]} {
      file join $::env(SEQ_DIR) [file tail $path]
    } else {
      set path
    }
  }
}

# as sign-off loads the design, with the parasitics read before the SDC measures arrivals
read_db $build_dir/final.odb
read_timing_libraries
read_spef $build_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_file

set chosen [array names ::clock_arrival::chosen]
if {![llength $chosen]} {
  error "$sdc_file chose no reference pin at $corner"
}
# the pin that each at_mean_arrival call chose, with the clock's mean arrival in ps
set handle [open $::env(PIN_FILE) w]
foreach key [lsort $chosen] {
  set clock [string range $key 0 [expr {[string first , $key] - 1}]]
  set mean [format %.1f [mean_clock_arrival $clock]]
  puts $handle "$clock [get_full_name $::clock_arrival::chosen($key)] $mean"
}
close $handle
