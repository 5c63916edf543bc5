# functional mode, times in ps and loads in fF

# clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan held off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Every signal pin faces a station register or a reset tree leaf in the spine.
# The wire across the spine takes its share on the top's side, so inputs
# arrive at 40% of the period and outputs must leave by 40% of it.
set spine_inputs [get_ports {rst_n uh_valid uh_set[*] uh_tag[*] uh_ppn[*] uh_op[*]
  ug_valid ug_set[*] ug_tag[*] ug_ppn[*] ug_op[*] lq_valid lq_set[*] lq_tag[*]
  ev_credit pc_valid pc_set[*] ij_valid ij_mask[*] scan_in[*]}]
set spine_outputs [get_ports {uh_credit ug_credit lr_valid lr_hit lr_trim lr_error lr_ppn[*]
  ev_valid ev_set[*] ev_tag[*] ev_ppn[*] ev_op[*]
  st_ready st_ecc_corrected st_ecc_uncorrectable st_poison_valid st_poison_set[*] scan_out[*]}]
set_input_delay {*}$clk_outside -max 470 $spine_inputs
set_input_delay {*}$clk_outside -min 0 $spine_inputs
set_output_delay {*}$clk_outside -max 706 $spine_outputs
set_output_delay {*}$clk_outside -min 0 $spine_outputs

# test_mode drives nothing in the bank, and gets a delay only so that no input is left unconstrained
set_input_delay {*}$clk_outside -max 470 [get_ports test_mode]
set_input_delay {*}$clk_outside -min 0 [get_ports test_mode]
