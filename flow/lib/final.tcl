source flow/lib/common.tcl

read_db $build_dir/final.odb
write_def $build_dir/final.def

set physical_cells {}
foreach vt $vt_tags {
  lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt TAPCELL_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_cells $build_dir/final.v
