# Buffers for the slew misses that the second round's repair cannot see, on its placed database
# (eco_place.odb of flow/lib/eco.tcl), ahead of the route on the kept wiring.
#
# The release's repair estimates the wires of the nets it works on from placement, so a net that the
# first round's full reroute led far round the counters' area keeps its routed slew: in run
# eco-counters-make-1, five such pins stood at 377.7 to 450.8 ps against the 320 ps limit after the
# third round's swaps, on nets driven by registers (g_station[3].u_reply ev_tag[14] QN, a scan input
# fed from ev_ppn[0]) and by an inverter that had no faster flavour left. The first round's swap
# session (vt_swap.tcl) lists each net that still carries a pin over its target after the swaps, on the
# extracted parasitics (ECO_SLEW_NETS). Here each listed net whose wire the repair left in place gets
# one buffer beside its driver, which takes over every load; the driver then sees a short wire, and
# the buffer drives the long one. A net without wire was changed by the repair and is routed again
# anyway; a net with a port, or without a single driving cell, is left and written to the log.
source flow/lib/common.tcl

read_db $build_dir/eco_place.odb
read_timing_libraries
set block [ord::get_db_block]

set nets_file $::env(ECO_SLEW_NETS)
if {![file exists $nets_file]} {
  error "slew_buffer: no list of nets at $nets_file"
}
set handle [open $nets_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle

# the buffer for a net: BUFx4 up to eight loads, BUFx8 beyond, in the fast flavour
proc buffer_master {loads} {
  set name [expr {$loads <= 8 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "slew_buffer: no cell $name"
  }
  return $master
}

set before {}
foreach inst [$block getInsts] {
  lappend before $inst
}

global_route -start_incremental
set added {}
set skipped 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+) (\S+) ([0-9.]+)$} $line -> net_name pin_name slew]} {
    error "slew_buffer: line not read: $line"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "slew_buffer: $net_name ($slew ps at $pin_name) is not in the placed database, left"
    incr skipped
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "slew_buffer: $net_name ($slew ps at $pin_name) was changed by the repair and is routed again, left"
    incr skipped
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    puts "slew_buffer: $net_name ($slew ps at $pin_name) has a port, left"
    incr skipped
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    puts "slew_buffer: $net_name ($slew ps at $pin_name) has [llength $drivers] drivers and [llength $loads] loads, left"
    incr skipped
    continue
  }
  set driver [lindex $drivers 0]
  set index [expr {[llength $added] + 1}]
  set buffer [odb::dbInst_create $block [buffer_master [llength $loads]] eco_slew_buf_$index]
  set new_net [odb::dbNet_create $block eco_slew_net_$index]
  odb::dbWire_destroy [$net getWire]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  # beside the driving pin: a partition's output pin lies far from its instance's origin
  set pin_box [$driver getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  puts "slew_buffer: $net_name ($slew ps at $pin_name): [[$buffer getMaster] getName] eco_slew_buf_$index for\
    [llength $loads] loads, driven by [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Only the new buffers move: every other cell is locked while the placement is legalised.
set locked {}
foreach inst $before {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach buffer $added {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts "slew_buffer: [llength $added] buffers added, [expr {[llength $lines]}] nets listed, $skipped left"

write_db $build_dir/eco_place.odb
