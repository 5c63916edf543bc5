yosys -import

set level $::env(LEVEL)
set rtl_dir $::env(RTL_DIR)
set out_dir $::env(BUILD_DIR)/$level
source flow/lib/platform.tcl
source flow/$level/setup.tcl
file mkdir $out_dir/reports

# cells and macros as black boxes; the wrappers of both levels are parsed, so every macro is read
set libs [corner_libs slow]
foreach macro $kit_macros {
  lappend libs [macro_lib $macro]
}
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl, package first
set sources [list $rtl_dir/mje_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {[file tail $file] ne "mje_pkg.sv"} {
    lappend sources $file
  }
}
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $design]
lappend slang_args --blackboxed-module mje_clock_gate
foreach block $blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# clock gates onto the kit's ICG, test enable on SE
techmap -map flow/lib/clock_gate.v t:mje_clock_gate

# units keep their hierarchy, so cells keep their module's name
if {$keep_units} {
  setattr -mod -set keep_hierarchy 1 *
}

synth -top $design -flatten -noabc
opt_clean -purge
yosys rename -wire
opt -purge

# flops: plain D flops with a scan twin, async stages on the set/reset flop
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [seq_lib slow] {*}$dont_use_args
opt

# timing-driven mapping to LVT and RVT
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $handle "set_load 3.898"
close $handle
set abc_rounds ""
for {set round 0} {$round < 3} {incr round} {
  append abc_rounds "&st;&syn2;&if -g -K 6;&synch2;&nf;"
}
set abc_script "+&get -n;&st;&dch;&nf;${abc_rounds}&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
set liberty_args {}
foreach lib [corner_libs slow $mapping_vt_tags] {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
opt_clean -purge

tee -o $out_dir/reports/synth_check.txt check -mapped
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat -top $design {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v

# The hardened blocks come out of the front end with their generate variables as parameters, which their
# Liberty cells don't have.
if {[llength $blocks]} {
  set handle [open $out_dir/synth.v]
  set netlist [read $handle]
  close $handle
  foreach block $blocks {
    regsub -all "(\n\\s*$block) #\\(\[^;\]*?\\) (\\w+ \\()" $netlist {\1 \2} netlist
  }
  set handle [open $out_dir/synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
