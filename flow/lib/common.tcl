set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
set sdc_file $::env(SDC_FILE)
source flow/lib/platform.tcl
source flow/$level/setup.tcl
file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} else {
  set corners {slow fast}
}

# A hardened block's abstract and timing views: those of its routed database, or the early set that its
# clock-tree database gives when BLOCK_VIEW_ROOT names that set's folder.
proc block_view_dir {block} {
  if {[info exists ::env(BLOCK_VIEW_ROOT)] && $::env(BLOCK_VIEW_ROOT) ne ""} {
    return $::env(BLOCK_VIEW_ROOT)/$block
  }
  return $::env(BUILD_DIR)/$block
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs macros blocks
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
  foreach block $blocks {
    read_lef [block_view_dir $block]/$block.lef
  }
}

proc read_timing_libraries {} {
  global macros blocks corners

  # The kit's combinational libraries carry timing groups on output pins and a few arcs that differ
  # between corners; both are known and harmless.
  suppress_message STA 1212
  suppress_message STA 1111

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner [macro_lib $macro $corner]
    }
    foreach block $blocks {
      read_liberty -corner $corner [block_view_dir $block]/${block}_$corner.lib
    }
  }
}

proc set_parasitic_layers {} {
  global platform_dir min_routing_layer max_routing_layer min_clock_layer
  source $platform_dir/setRC.tcl

  # The platform estimates clock wires at 51 ohm/um, and the tree runs on M5 with 19.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# The functional mode holds scan_en at 0, which leaves its net unrepaired. The flow frees it, so that its
# tree is buffered for the shift mode, and keeps its paths out of the functional timing.
proc free_scan_enable {} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_false_path -from $port
}
