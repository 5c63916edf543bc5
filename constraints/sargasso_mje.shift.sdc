# scan shift mode, times in ps and loads in fF

# clocks, both driven by the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# reset synchronisers bypassed from the reset ports
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets inactive while it shifts
set_case_analysis 1 [get_ports {rst_n presetn}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Every port gets 4 ns of the 10 ns period on each side, as the APB port has in
# the functional mode. Chain 1 is the pclk chain, every other chain is on clk.
set clk_inputs [get_ports {hu_valid hu_lpn[*] hu_ppn[*] hu_op[*] gu_valid gu_lpn[*] gu_ppn[*] gu_op[*]
  lk_req_valid lk_req_lpn[*] jr_tready wb_ready
  scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set clk_outputs [get_ports {hu_ready gu_ready lk_rsp_valid lk_rsp_hit lk_rsp_trim lk_rsp_error lk_rsp_ppn[*]
  jr_tvalid jr_tdata[*] jr_tlast wb_valid wb_segment[*]
  scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[1]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[1]}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_input_delay {*}$pclk_outside -max 4000 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 4000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# clk and pclk come from separate tester pins and stay asynchronous. Only the
# functional crossing paths join them, and shift does not use those, so they
# keep the functional mode's bound.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# synchronisers and held words need no hold check across the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
