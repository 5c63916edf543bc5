source flow/lib/common.tcl

# one corner a session, so that each view keeps its own clock-to-output
read_db $build_dir/place.odb
read_timing_libraries
read_sdc $sdc_file
set_parasitic_layers
estimate_parasitics -placement

# The clock port's driving cell would be counted into every arc of the model.
set_drive 0 [get_ports clk]

set corner [lindex $corners 0]
set view $build_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# The placed bank has no clock tree yet, and the model's clock latency is that of the bare clock net, over
# 2 ns. Those arcs are dropped, so that the top meets the partition's registers at the ideal clock as it
# does its own.
set handle [open $view]
set model [read $handle]
close $handle
regsub -all {\n\s*timing\(\) \{[^{}]*_clock_tree_path;[^{}]*(\{[^{}]*\}[^{}]*)*\}} $model "" model
set handle [open $view w]
puts -nonewline $handle $model
close $handle

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
