# The top is placed, clocked and routed on its partitions' early abstracts, written from the partition's
# clock-tree database. The routed partition's abstract has the same size, pins and routing obstructions,
# which scripts/compare_abstracts.py checks before the ECO, and adds the implant shapes of its fill cells.
# Those obstructions are copied here onto the partition's master in the top's database, so that the final
# database is made with the abstract that the partition is handed off with. The database is otherwise
# left as the ECO wrote it (a DEF round trip would flatten its hierarchy).
source flow/lib/common.tcl

set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$build_dir/eco.odb"}]
set target_db [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$build_dir/final.odb"}]
read_db $source_db
set db [ord::get_db]
set tech [$db getTech]

# the OBS shapes of one macro in a LEF, as {layer x0 y0 x1 y1} in database units
proc lef_obstructions {path macro} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set in_macro 0
  set in_obs 0
  set layer ""
  set shapes {}
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "MACRO"} {
      set in_macro [expr {[lindex $words 1] eq $macro}]
    } elseif {$in_macro && [lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && [lindex $words 0] eq "RECT"} {
      set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
      lappend shapes [list $layer {*}$box]
    } elseif {$in_obs && [llength $words] > 0} {
      error "block_masters: $path: unread line in the OBS of $macro: $line"
    }
  }
  return [lsort -unique $shapes]
}

foreach name $blocks {
  set master [$db findMaster $name]
  set lef [block_view_dir $name]/$name.lef
  set present {}
  foreach box [$master getObstructions] {
    if {![$box isVia]} {
      lappend present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set present [lsort -unique $present]
  set routed [lef_obstructions $lef $name]
  if {[llength $routed] == 0} {
    error "block_masters: $lef gives no obstructions for $name"
  }
  foreach shape $present {
    if {$shape ni $routed} {
      error "block_masters: the obstruction $shape of the early $name is not in $lef"
    }
  }
  set added 0
  foreach shape $routed {
    if {$shape in $present} {
      continue
    }
    lassign $shape layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [odb::dbBox_create $master $layer $x0 $y0 $x1 $y1] eq "NULL"} {
      error "block_masters: could not add the obstruction $shape to $name"
    }
    incr added
    puts "block_masters: $name takes the obstruction $shape of its routed abstract"
  }
  puts "block_masters: $name has the obstructions of $lef ($added added)"
}
write_db $target_db
