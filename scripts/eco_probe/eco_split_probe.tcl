source flow/lib/common.tcl
source flow/lib/timing.tcl

# The level's filled database with its ECO parasitics, read as the ECO stage reads them. A wire length
# limit makes repair_design split long nets, and each net that it splits must then be timed with its
# new load, its wire capacitance estimated again rather than the extracted figure of the whole old net.
read_db $build_dir/fill.odb
read_timing_libraries
constrain_with_tree
set_parasitic_layers
set_dont_use $dont_use_cells
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner_code($corner).spef
}
set scene [lindex $corners 0]

# Pin and wire capacitance as timed, and the sum of the load pins' own capacitances. A net timed on a
# stale parasitic network leaves out the pins that are not in it. with_output_to_variable sets a global
# variable, also inside a procedure.
proc net_figures {net_name} {
  global scene
  sta::with_output_to_variable ::net_report "report_net -scene $scene -digits 5 {$net_name}"
  set text $::net_report
  if {![regexp {Pin capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> pin_cap] ||
      ![regexp {Wire capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> wire_cap] ||
      ![regexp {Load pins\n(.*)$} $text -> load_lines]} {
    puts "ECO_PROBE fail: report_net gave no capacitance for $net_name"
    exit 1
  }
  set load_cap 0.0
  foreach line [split $load_lines "\n"] {
    if {[regexp {\) (?:[0-9.]+-)?([0-9.]+) \(} $line -> cap]} {
      set load_cap [expr {$load_cap + $cap}]
    }
  }
  return [list $pin_cap $wire_cap $load_cap]
}

# long signal nets before the repair
set max_wire_um 40
set block [ord::get_db_block]
set max_wire_dbu [expr {$max_wire_um * [$block getDbUnitsPerMicron]}]
set before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || [$wire getLength] < $max_wire_dbu} {
    continue
  }
  set name [$net getName]
  dict set before $name [list [llength [$net getITerms]] {*}[lrange [net_figures $name] 0 1]]
}
puts "eco probe: [dict size $before] signal nets with over $max_wire_um um of wire"

set source placement
if {[info exists ::env(ECO_PROBE_SOURCE)]} {
  set source $::env(ECO_PROBE_SOURCE)
}
if {$source ne "none"} {
  est::set_parasitics_src $source
}
repair_design -max_wire_length $max_wire_um

# Each split net has fewer pins than before. Timed with its new load, its wire capacitance equals the
# placement estimate of its new pins, which estimate_parasitics gives once every net is estimated.
set timed_wire [dict create]
dict for {name figures} $before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] < [lindex $figures 0]} {
    dict set timed_wire $name [lindex [net_figures $name] 1]
  }
}
estimate_parasitics -placement

set split [dict size $timed_wire]
set stale 0
set shown 0
dict for {name wire_cap} $timed_wire {
  lassign [dict get $before $name] pins_before pin_cap_before wire_cap_before
  set estimate [lindex [net_figures $name] 1]
  set timed [expr {abs($wire_cap - $estimate) <= 0.02 * $estimate + 1e-3}]
  if {!$timed} {
    incr stale
  }
  if {[incr shown] <= 5 || (!$timed && $stale <= 5)} {
    puts [format "eco probe: %s pins %d to %d, wire cap extracted %.2f fF, timed after the split %.2f, estimate %.2f%s" \
      $name $pins_before [llength [[$block findNet $name] getITerms]] $wire_cap_before $wire_cap $estimate \
      [expr {$timed ? "" : ", stale"}]]
  }
}

if {$split == 0} {
  puts "ECO_PROBE fail: repair_design split no net"
  exit 1
}
if {$stale > 0} {
  puts "ECO_PROBE fail: $stale of $split split nets keep their extracted wire (parasitics source $source)"
  exit 1
}
puts "ECO_PROBE pass: $split split nets timed with their new load (parasitics source $source)"
