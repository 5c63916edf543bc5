# The top is placed, clocked and routed on its partitions' early abstracts, written from the partition's
# clock-tree database. The routed partition's abstract has the same pins and routing obstructions, which
# scripts/compare_abstracts.py checks before the ECO, and adds the implant shapes of its fill cells. The
# database is made again here from its DEF with the routed abstracts, so that the final database is made
# with the views that the partition is handed off with.
#
# Two passes, each a session of its own: STEP=write writes the DEF of the ECO's database; STEP=read reads
# the libraries with the routed abstracts and that DEF, and writes the final database.
source flow/lib/common.tcl

set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$build_dir/eco.odb"}]
set target_db [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$build_dir/final.odb"}]
set def_file [file rootname $target_db]_masters.def

if {$::env(STEP) eq "write"} {
  read_db $source_db
  write_def $def_file
} else {
  read_physical_libraries
  read_def $def_file
  set db [ord::get_db]
  foreach name $blocks {
    set count 0
    foreach lib [$db getLibs] {
      if {[$lib findMaster $name] ne "NULL"} {
        incr count
      }
    }
    if {$count != 1} {
      error "block_masters: $count libraries hold $name"
    }
    puts "block_masters: $name from [block_view_dir $name]/$name.lef"
  }
  write_db $target_db
}
