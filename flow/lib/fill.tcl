source flow/lib/common.tcl

read_db $build_dir/route.odb

# every row is filled, in each threshold flavour's filler so that the wells stay continuous
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/fill.odb
