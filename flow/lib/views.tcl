source flow/lib/common.tcl

# One corner a session: with several loaded, every view would get the slow corner's clock-to-output.
set corner [lindex $corners 0]
read_db $build_dir/final.odb
read_timing_libraries
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
report_clock_latency -digits 1 > $build_dir/reports/views_${corner}_clock_latency.rpt

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  set physical_cells {}
  foreach vt $vt_tags {
    lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt TAPCELL_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical_cells $build_dir/$design.v
}
