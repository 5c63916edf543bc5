# The netlist change of release 1.1 on the released routed database: the fan-in cones of the changed
# registers from the new synthesis (flow/eco_counters/cones.py writes them as cones.tcl), joined to the
# nets of the existing registers and inputs, and the gates of the old cones swept where they drive
# nothing any more. Registers, their clock and scan pins and every other cell stay as they are.
source flow/lib/common.tcl

read_db $::env(ECO_START_DB)
source $build_dir/cones.tcl
set db [ord::get_db]
set block [ord::get_db_block]

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reader_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Registers, clock gates and macros are never swept.
proc is_kept {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL)} [$master getName]]}]
}

# Each input of the cones is the net that most of the release's readers of that signal sit on, those
# nearest to the signal first: the flow may have replaced a buffer of the synthesis by its own.
set net_of [dict create]
foreach leaf $eco_leaves {
  lassign $leaf id key candidates
  set counts [dict create]
  set nearest 99
  foreach candidate $candidates {
    lassign $candidate inst_name pin depth
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || $depth > $nearest} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$depth < $nearest} {
      set counts [dict create]
      set nearest $depth
    }
    dict incr counts [$net getName]
  }
  if {[dict size $counts] == 0} {
    error "netlist: no net of the database carries $key"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  dict set net_of $id [$block findNet $best]
}

set touched [dict create]
foreach entry $eco_nets {
  lassign $entry id name
  if {[$block findNet $name] ne "NULL"} {
    error "netlist: the net $name exists already"
  }
  dict set net_of $id [odb::dbNet_create $block $name]
}
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "netlist: cannot add $name of $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin id} $pins {
    [$inst findITerm $pin] connect [dict get $net_of $id]
  }
  lappend added $name
}
dict for {id net} $net_of {
  dict set touched [$net getName] 1
}

# each changed register's D pin onto its new cone
set sweep {}
foreach entry $eco_roots {
  lassign $entry name pin id
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "netlist: the register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_of $id]
  if {$old_net ne "NULL"} {
    lappend sweep [$old_net getName]
  }
}

# The old cones are swept from the registers' former D nets towards their inputs: a net that no
# longer has a reader goes, with its driver when that is a gate or buffer whose outputs all go.
set removed {}
while {[llength $sweep]} {
  set name [lindex $sweep end]
  set sweep [lrange $sweep 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[reader_count $net] > 0} {
    dict set touched $name 1
    continue
  }
  set driver [output_iterm $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_kept $inst]} {
      dict set touched $name 1
      continue
    }
    set inputs {}
    set busy 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[$other getName] ne $name && [reader_count $other] > 0} {
          set busy 1
        }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$busy} {
      dict set touched $name 1
      continue
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    lappend sweep {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  } else {
    dict set touched $name 1
  }
}
global_connect

# the cells of the release's synthesis that only the old cones used must all be gone
set removed_names [lmap entry $removed {lindex $entry 0}]
set left {}
foreach name $eco_old_cells {
  if {[$block findInst $name] ne "NULL"} {
    lappend left $name
  }
}
set flow_cells [llength [lmap entry $removed {expr {[lindex $entry 0] in $eco_old_cells ? [continue] : 1}}]]
puts "netlist: [llength $added] cells added, [llength $removed] removed ($flow_cells of them added by the\
  flow after synthesis), [dict size $touched] nets with new or fewer pins"
if {[llength $left]} {
  puts "netlist: cells of the old cones still in use: $left"
  error "netlist: [llength $left] cells of the old cones are still read"
}

set handle [open $build_dir/reports/eco_removed_cells.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $handle [join $entry " "]
}
close $handle
set handle [open $build_dir/reports/eco_added_cells.txt w]
foreach name [lsort $added] {
  puts $handle "$name [[[$block findInst $name] getMaster] getName]"
}
close $handle
set handle [open $build_dir/netlist_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle

write_db $build_dir/netlist.odb
set physical_cells {}
foreach vt $vt_tags {
  lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt TAPCELL_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_cells $build_dir/netlist.v
