source flow/lib/common.tcl

# A scratch session: extraction drops the router's patches, so its database is never written.
read_db $::env(SOURCE_DB)

# the kit's via resistances in ohms a cut, as in its setRC.tcl, since the extraction rules hold none
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# ASAP7 has a single set of rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set first [lindex $::env(SPEF_FILES) 0]
write_spef $first

# The layout is flat, so a slash inside a name is no hierarchy, and the readers must not split there.
set handle [open $first]
set text [read $handle]
close $handle
set names [string range $text 0 [string first "*D_NET" $text]]
if {[regexp -line {^\*\d+ \S*[^\\\s]/} $names]} {
  regsub {\*DIVIDER /} $text {*DIVIDER |} text
}
foreach spef $::env(SPEF_FILES) {
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
}
