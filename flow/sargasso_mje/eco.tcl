# The top's ECO, on its routed and filled database. The sign-off run of the first ECO (run so-top-t1)
# found three kinds of miss, each repaired here.

# 1. Clock slew. Each SRAM clock pin joined the nearest leaf net of the register tree (clock.tcl), and
# the two leaves that took a dirty-count memory's rclk ended at 122 ps at TT against 60. Each SRAM
# clock pin now gets a buffer of its own, of the leaf driver's size and fed from the leaf driver's
# input, so that it stays one tree level deep.
proc leaf_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set block [ord::get_db_block]
set macro_clock_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^fake(ram|regfile)_} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set leaf [$iterm getNet]
    if {$leaf eq "NULL" || [llength [$leaf getITerms]] <= 2} {
      continue
    }
    set driver [leaf_driver_of $leaf]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set name clock_macro_[incr macro_clock_buffers]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: [$inst getName]/[[$iterm getMTerm] getName] taken off [$leaf getName] onto $name"
  }
}

# 2. Slew. Rerouting every wire moved slews by a few percent: 29 pins stood up to 16 ps over the 320 ps
# limit after an ECO that had repaired to the limit on the earlier wires. The repair now keeps a tenth
# of each limit back.
# repair_design estimates wires from placement or wire load, so it missed three mask nets from the
# APB registers to all four partitions, which the extracted parasitics put at 320 to 328 ps (run
# so-top-3). Each buffer or inverter that drives a pin within 10% of the limit on the extracted figures
# is given at least twice its drive here.
size_slew_drivers

# From here on, nets that the repair changes are estimated from placement, and the others keep their
# extracted parasitics. Without a source, a net that repair_design split kept its extracted wire: a
# scan path whose flop took a slew buffer was then timed with its old load and routed at -9.8 ps of
# hold (runs so-top-2 and, with the source set only after repair_design, so-top-4). The sizing above
# changes no wire, so its nets' extracted parasitics still hold.
est::set_parasitics_src placement

# The placement estimate of a long wire fell short of its routed slew by more than a tenth: the
# test_mode net into test_mode_north_buffer, left unrepaired at a margin of 10%, reached 320.5 ps once
# routed (ECO of commit ee637d5). Slew is repaired with a fifth of the limit kept back.
repair_design -slew_margin 20 -cap_margin 10

# 3. Hold across the partition edge. Flat timing read the paths from a partition's outputs into the
# top up to 4.5 ps worse than the partition's Liberty view did, and the first ECO had repaired hold to
# 3 ps past zero. Hold is repaired to the other stages' 10 ps again, and setup to 5 ps past zero, which
# the reroute can take back.
repair_timing -setup -hold -setup_margin 5 -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 5 \
  -verbose
