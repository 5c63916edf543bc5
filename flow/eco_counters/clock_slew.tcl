# Clock slew at TT on a routed top and its extracted parasitics, against the specification's clock slew
# limit of 60 ps. The swap sessions time SS and FF only, and the full reroute of every wire once left
# three clock pins of one leaf at 145.85 ps at TT (run so-eco-1), which nothing in the ECO saw. Writes
# reports/clock_slew_<tag>.txt with the worst pins and the count over the limit, and exits with status 4
# when a pin is over.
source flow/lib/common.tcl
source flow/lib/timing.tcl

set corners typical
set tag $::env(ECO_CLOCK_TAG)
read_db $::env(SOURCE_DB)
read_timing_libraries
constrain_with_tree
set_parasitic_layers
read_spef -corner typical $::env(SOURCE_SPEF)

set clock_slew_limit_ps 60

# every pin on a clock net but its driver, with the larger of its rise and fall slews
set block [ord::get_db_block]
set slews {}
set pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    error "clock_slew: the timer has no net [$net getName]"
  }
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
    incr pins
  }
}
if {$pins == 0} {
  error "clock_slew: no clock pin found"
}
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 1] > $clock_slew_limit_ps} {
    incr over
  }
}

set handle [open $build_dir/reports/clock_slew_$tag.txt w]
puts $handle [format "clock pins %d, over %d ps at TT: %d, worst %.2f ps" $pins $clock_slew_limit_ps $over \
  [lindex $slews 0 1]]
foreach entry [lrange $slews 0 19] {
  puts $handle [format "%-80s %8.2f" {*}$entry]
}
close $handle
puts [format "clock_slew: %s %d clock pins, %d over %d ps at TT, worst %.2f ps at %s" $tag $pins $over \
  $clock_slew_limit_ps [lindex $slews 0 1] [lindex $slews 0 0]]
if {$over > 0} {
  exit 4
}
