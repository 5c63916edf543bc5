source flow/lib/common.tcl

# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
# VIEW_STAGE=cts writes the early set from the clock-tree database, with placement parasitics, into
# VIEW_DIR, so that the top can be placed and routed while the block is routed. Its abstract equals the
# routed block's (pins are placed at the floorplan and every used layer is blocked whole), which the
# top's ECO stage checks before it reads the routed views.
set corner [lindex $corners 0]
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set view_dir $build_dir
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir
# The model's clock-to-output arcs come from the late paths alone, and the top times hold with the fast
# view: at FF the cells are read at the low end of their capacitance range, as early paths read them.
if {$corner eq "fast"} {
  set lib_cache $lib_cache/early
}
read_db $build_dir/$stage.odb
read_timing_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
# The top's tree reaches the copies' clk pins with 35 to 49 ps of slew at FF. The lowest gives the
# shortest arcs, and the view is read for hold at that corner.
if {$corner eq "fast" && $level eq "mje_bank"} {
  set_input_transition 35 [get_ports clk]
}
if {$stage eq "final"} {
  read_spef $build_dir/${design}_$corner.spef
} else {
  set_parasitic_layers
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
report_clock_latency -digits 1 > $view_dir/views_${corner}_clock_latency.rpt

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  if {$stage eq "final"} {
    set physical_cells {}
    foreach vt $vt_tags {
      lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt TAPCELL_ASAP7_75t_$vt
    }
    write_verilog -remove_cells $physical_cells $build_dir/$design.v
  }
}
