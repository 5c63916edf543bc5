source flow/lib/scan.tcl

# The tree builder would put the partitions and SRAMs on a macro tree of their own, clocked apart from the
# registers. They leave the clock net here: the SRAMs join the register tree and the partitions the trunk.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in $blocks} {
    lappend partition_pins $iterm
  } else {
    lappend memory_pins $iterm
  }
}
foreach iterm [concat $partition_pins $memory_pins] {
  $iterm disconnect
}
puts "clock: [llength $partition_pins] partition and [llength $memory_pins] SRAM clock pins taken off clk"

# register trees of clk and pclk
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]

# each SRAM clock pin joins the nearest leaf net of the ungated clk tree
proc output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a net driven from the clk port through tree buffers alone
proc on_main_tree {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[output_iterm_of $inst] getNet]
  if {![on_main_tree $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_register [$iterm getInst]]} {
      lappend leaves [list $net {*}[$inst getLocation]]
      break
    }
  }
}
foreach iterm $memory_pins {
  set box [$iterm getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  lassign $best net distance
  $iterm connect $net
  puts [format "clock: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [ord::dbu_to_microns $distance]]
}

proc add_buffer {name master x y input_net {type CLOCK}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType $type
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output_net
}

# The tree builder roots the gated and the free-running registers apart on the port's net. One buffer at the
# pin takes both, so that the whole register tree can be delayed as one.
set clock_pin [[$block findBTerm clk] getBBox]
set register_loads [$clock_net getITerms]
set register_net [add_buffer clock_register_root BUFx12_ASAP7_75t_L [$clock_pin xMin] [ord::microns_to_dbu 2.0] \
  $clock_net]
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $register_net
}

# Trunk for the partitions: from the south clock pin up the spine's centre line, with repeaters at most
# trunk_pitch apart and a tap buffer level with each pair of partition clock pins, which face each other
# across the spine.
set clock_tap_buffer BUFx12_ASAP7_75t_L
set trunk_pitch 70.0
set spine_centre [expr {([[[$block findInst u_bank0] getBBox] xMax] + [[[$block findInst u_bank1] getBBox] xMin]) / 2}]
set clock_port_y [[[$block findBTerm clk] getBBox] yMax]
set taps {}
foreach pair {{u_bank0 u_bank1} {u_bank2 u_bank3}} {
  set tap_name clock_tap_[string map {u_bank ""} [join $pair _]]
  set tap_y [[[[$block findInst [lindex $pair 0]] findITerm clk] getBBox] yCenter]
  set length [expr {$tap_y - $clock_port_y}]
  set repeaters [expr {int(ceil($length / double([ord::microns_to_dbu $trunk_pitch]))) - 1}]
  set net $clock_net
  for {set index 1} {$index <= $repeaters} {incr index} {
    set y [expr {$clock_port_y + $index * $length / ($repeaters + 1)}]
    set net [add_buffer ${tap_name}_trunk_$index $clock_tap_buffer $spine_centre $y $net]
  }
  set tap_net [add_buffer $tap_name $clock_tap_buffer $spine_centre $tap_y $net]
  foreach name $pair {
    [[$block findInst $name] findITerm clk] connect $tap_net
  }
  lappend taps [list $tap_name [lmap name $pair {string cat $name /clk}] $tap_y]
}

# The partitions' registers are clocked at the tap's arrival plus the insertion delay inside the partition.
# Each tap is delayed until that sum meets the mean arrival of the top's own registers at the slow corner.
proc partition_insertion {corner} {
  set handle [open [block_view_dir mje_bank]/mje_bank_$corner.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach {match table} [regexp -all -inline {max_clock_tree_path;[^\}]*?values\(\s*"([^"]*)"} $text] {
    lappend values {*}[split [string map {" " ""} $table] ,]
  }
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc clock_arrival_at {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# adds delay cells ahead of a buffer, or takes the newest away for a negative count
proc delay_ahead {name count} {
  global block tap_delay_buffer delay_cells
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set input [$inst findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set feed [$input getNet]
    $input disconnect
    $input connect [add_buffer ${name}_delay_[incr delay_cells($name)] $tap_delay_buffer $x $y $feed]
  }
  for {set index 0} {$index > $count && $delay_cells($name) > 0} {incr index -1} {
    set cell [$block findInst ${name}_delay_$delay_cells($name)]
    set feed [[$cell findITerm A] getNet]
    set net [$input getNet]
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    $input connect $feed
    incr delay_cells($name) -1
  }
  estimate_parasitics -placement
}

# Delay cells go ahead of a buffer until the arrival that a measuring command gives reaches the goal: one cell
# first to measure its delay, then as many as the gap needs, corrected by the mean delay a cell.
proc delay_until {name measure goal} {
  global delay_cells
  set delay_cells($name) 0
  set first [{*}$measure]
  if {$first >= $goal} {
    return 0.0
  }
  delay_ahead $name 1
  set arrival [{*}$measure]
  set step [expr {max($arrival - $first, 1.0)}]
  for {set round 0} {$round < 3} {incr round} {
    set count [expr {round(($goal - $arrival) / $step)}]
    if {$count == 0} {
      break
    }
    delay_ahead $name [expr {max($count, -$delay_cells($name))}]
    set arrival [{*}$measure]
    if {$delay_cells($name) > 0} {
      set step [expr {max(($arrival - $first) / $delay_cells($name), 1.0)}]
    }
  }
  puts [format "clock: %s delayed by %d cells of %.1f ps, %.1f ps against a goal of %.1f ps" $name \
    $delay_cells($name) $step $arrival $goal]
  return $arrival
}

set tap_delay_buffer BUFx2_ASAP7_75t_L
set ::clock_tree_built 1
estimate_parasitics -placement
set insertion [partition_insertion slow]
set register_mean [mean_clock_arrival clk slow]
puts [format "clock: registers' mean arrival %.1f ps, partition insertion %.1f ps" $register_mean $insertion]

# When even the undelayed trunk reaches a partition too late, the register tree's root waits for it.
set latest 0.0
foreach tap $taps {
  set latest [expr {max($latest, [clock_arrival_at [lindex $tap 1 0] slow])}]
}
if {$latest + $insertion > $register_mean} {
  delay_until clock_register_root {mean_clock_arrival clk slow} [expr {$latest + $insertion}]
  set register_mean [mean_clock_arrival clk slow]
}

set target [expr {$register_mean - $insertion}]
puts [format "clock: tap target %.1f ps" $target]
foreach tap $taps {
  lassign $tap tap_name pins tap_y
  delay_until $tap_name [list clock_arrival_at [lindex $pins 0] slow] $target
  foreach pin $pins {
    puts [format "clock: %s at %.1f ps (slow), %.1f ps (fast)" $pin [clock_arrival_at $pin slow] \
      [clock_arrival_at $pin fast]]
  }
}

# Top wiring crosses a partition on M7 alone. Each partition's M1 to M6 are blocked but for a strip along its
# pin edge, where the router reaches the pins.
set partition_layers {M1 M2 M3 M4 M5 M6}
set pin_access_strip 1.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
  set box [$inst getBBox]
  set strip [ord::microns_to_dbu $pin_access_strip]
  if {[$inst getOrient] eq "MY"} {
    set x_min [expr {[$box xMin] + $strip}]
    set x_max [$box xMax]
  } else {
    set x_min [$box xMin]
    set x_max [expr {[$box xMax] - $strip}]
  }
  foreach layer $partition_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x_min [$box yMin] $x_max [$box yMax]
  }
}

# test_mode is held by case analysis in both modes, so neither buffer_ports nor repair_design buffers its net,
# which runs from the south pin to the north end of the spine. It gets a buffer at the pin, and one more for
# the loads in the north half.
set test_net [[$block findBTerm test_mode] getNet]
set test_pin [[$block findBTerm test_mode] getBBox]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set north_loads {}
set north_y {}
foreach iterm [$test_net getITerms] {
  set y [[$iterm getBBox] yMin]
  if {$y > $core_middle} {
    lappend north_loads $iterm
    lappend north_y $y
  }
}
set port_net [add_buffer test_mode_buffer BUFx4_ASAP7_75t_L [$test_pin xMin] [ord::microns_to_dbu 3.0] $test_net SIGNAL]
foreach iterm [$test_net getITerms] {
  if {[$iterm getInst] ne [$block findInst test_mode_buffer]} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
set north_net [add_buffer test_mode_north_buffer BUFx4_ASAP7_75t_L $spine_centre \
  [tcl::mathfunc::min {*}$north_y] $port_net SIGNAL]
foreach iterm $north_loads {
  $iterm disconnect
  $iterm connect $north_net
}

# hold before repair, reported here while the port delays still count from the ideal clock
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build_dir/reports/cts_tree_hold.rpt
