# Plain D flops become SDFH scan flops of the same drive and flavour. The set/reset flops of the reset
# synchronisers have no scan twin and stay as they are.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }

    # swapMaster refuses a master with more pins, so the flop is built again under its own name
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops replaced"
  return $count
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a register, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# A register whose D cone, a few gates deep, holds a register of another clock is a synchroniser's
# first stage, and no chain may end on one.
proc is_crossing_endpoint {inst} {
  set own_clock [clock_source $inst]
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && ![string match scan_* [$bterm getName]]} {
          return 1
        }
      }
      set driver [output_iterm $net]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_inst [$driver getInst]
      if {[is_register $driver_inst]} {
        if {[clock_source $driver_inst] ne $own_clock} {
          return 1
        }
        continue
      }
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The scan output ports are tied low in the RTL. Free each from its tie net and drive it from the last flop.
proc connect_scan_output {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
}

# Chains are stitched by location: registers of one clock are taken in bands of rows from south to north,
# alternately west to east and back, and cut into equal chains.
proc stitch_scan_chains {chains band_height report} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend domains [clock_source $inst] [list $inst $x $y]
  }

  set band [ord::microns_to_dbu $band_height]
  set handle [open $report w]
  foreach domain [lsort -unique [lmap chain $chains {lindex $chain 0}]] {
    set indices [lmap chain $chains {expr {[lindex $chain 0] eq $domain ? [lindex $chain 1] : [continue]}}]
    if {![dict exists $domains $domain]} {
      error "scan: no scan flops clocked by $domain"
    }
    set keyed {}
    foreach entry [dict get $domains $domain] {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    set count [llength $ordered]
    set chain_count [llength $indices]
    for {set part 0} {$part < $chain_count} {incr part} {
      set first [expr {$part * $count / $chain_count}]
      set last [expr {($part + 1) * $count / $chain_count - 1}]
      set members [lrange $ordered $first $last]

      # move a synchroniser's first stage away from the chain's end
      set end [expr {[llength $members] - 1}]
      for {set position $end} {$position > 0 && [is_crossing_endpoint [lindex $members $position]]} {incr position -1} {}
      if {$position != $end} {
        set swap [lindex $members $position]
        set members [lreplace $members $position $position [lindex $members $end]]
        set members [lreplace $members $end $end $swap]
      }

      set index [lindex $indices $part]
      set previous [port_net "scan_in\[$index\]"]
      foreach inst $members {
        connect_input $inst SI $previous
        set previous [output_net $inst]
      }
      connect_scan_output "scan_out\[$index\]" $previous
      puts $handle [format "chain %d clock %s flops %d first %s last %s" $index $domain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
  }
  close $handle
}
