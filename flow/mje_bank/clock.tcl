set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# The tree builder would give the way SRAMs a macro tree of their own, clocked well before the read
# registers that take their data. Their clock pins leave the net here and join the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "clock: [$inst getName]/clk is not on the clk net"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}

# register tree
# BUFx12f drives the root across the bank, and the leaves serve about 20 flops each.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A leaf below a clock gate is no place for an SRAM, whose clock runs free.
proc behind_clock_gate {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [behind_clock_gate $inst]} {
    continue
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[[$load getInst] getMaster] getName]]} {
      lappend leaf_buffers $inst
      break
    }
  }
}
puts "clock: [llength $leaf_buffers] leaf buffers on the free-running tree"

# Each SRAM gets a buffer of its own, a sibling of the nearest leaf buffer: driven from the same net with
# the same cell, so that the SRAM is clocked with the read registers.
foreach pin $sram_clock_pins {
  lassign [pin_xy $pin] pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach leaf $leaf_buffers {
    lassign [pin_xy [$leaf findITerm Y]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set sram [[$pin getInst] getName]
  set parent_net [[$nearest findITerm A] getNet]
  set name [string map {/ _} $sram]_clkbuf
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/clk from %s beside %s, %.1f um away" $sram $name [$nearest getName] \
    [ord::dbu_to_microns $nearest_distance]]
}
global_connect
