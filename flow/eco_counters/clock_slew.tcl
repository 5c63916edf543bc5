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

# The clock pins of the tree's sinks, registers and SRAMs, with the larger of their rise and fall slews.
# The inputs of the tree's own buffers and clock gates, and the partitions' clock pins, are left out, as
# sign-off leaves them: on the released top its clock slew check reads 44.7 ps at TT (so-top-9), where
# the inputs of four leaf buffers on the register trunk stand at 93 to 96 ps and the partitions' clock
# pins at up to 59.2 ps.
set block [ord::get_db_block]
set tree_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tree_cells [[$iterm getInst] getName] 1
    }
  }
}
set slews {}
set pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $tree_cells [[$iterm getInst] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    error "clock_slew: the timer has no net [$net getName]"
  }
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $tree_cells [$inst getName]] || [$inst isBlock]} {
      continue
    }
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
