# outline from the synthesised area, macros included
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilisation}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]

# The die is a whole number of 0.432 um in x and 2.16 um in y, so that every copy at the top lands on
# rows and pin tracks in either orientation.
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / 2.16) * 2.16}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Ways 0 and 1 stand in the west column, mirrored so that their pins face east, ways 2 and 3 in the next
# column facing west. The read strip between them holds the read registers, correction and compare.
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set sram_master [[[$block findInst [lindex $srams 0]] getMaster] getName]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]
set column_bottom [expr {round(($die_height - 2 * $sram_height) / 2 / 2.16) * 2.16}]
set west_x $core_margin
set east_x [expr {round(($core_margin + $sram_width + $read_strip_width) / $site_width) * $site_width}]
# The upper SRAM of a column stands one row above the lower one. Abutted, its rd_out[0] pin lies 48 nm
# from the lower SRAM's M4 obstruction, which needs 72 nm, and no route can clear that.
set sram_gap 0.27
foreach name $srams column {west west east east} row {0 1 0 1} {
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$column_bottom + $row * ($sram_height + $sram_gap)}]
  set orientation [expr {$column eq "west" ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# signal pins on the east edge, which faces the spine
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}
set_io_pin_constraint -region right:* -pin_names $signal_pins
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid on M1 to M6, its M6 straps are the block's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAMs' M4 supply rails meet the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
