# asap7 files, read where the installed flow keeps them
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_cache $::env(LIB_CACHE)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set site_width 0.054

# threshold flavours, the first gives the flops, tie cells and clock gates
set vt_tags {L R SL}
set primary_vt L

# With SLVT offered to ABC the bank came out at 30.4% SLVT before any repair, against 32% allowed, so
# synthesis maps to LVT and RVT and only timing repair may use SLVT.
set mapping_vt_tags {L R}

set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# liberty by corner, unzipped into the build cache by make
set corner_code(slow) SS
set corner_code(fast) FF
set corner_code(typical) TT
proc corner_libs {corner {flavours ""}} {
  global vt_tags lib_cache corner_code
  if {$flavours eq ""} {
    set flavours $vt_tags
  }
  set code $corner_code($corner)
  set files {}
  foreach vt $flavours {
    set vt_name [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind stamp
      lappend files $lib_cache/asap7sc7p5t_${kind}_${vt_name}_${code}_nldm_${stamp}.lib
    }
  }
  return $files
}

proc seq_lib {corner} {
  global primary_vt lib_cache corner_code
  return $lib_cache/asap7sc7p5t_SEQ_${primary_vt}VT_$corner_code($corner)_nldm_220123.lib
}

# kit macros behind the RTL's wrappers, typical view only
set kit_macros {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
proc macro_lef {name} {
  global platform_dir
  return $platform_dir/lef/$name.lef
}

# A corner's copy carries its own library name, as one session reads a view for each corner.
proc macro_lib {name {corner ""}} {
  global platform_dir lib_cache
  if {$corner eq ""} {
    return $platform_dir/lib/NLDM/$name.lib
  }
  return $lib_cache/${name}_$corner.lib
}

set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt

# cells kept out of mapping and repair: the narrow cells crowd the pins, DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
