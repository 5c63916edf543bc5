# functional mode, times in ps and loads in fF

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan held off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# reset synchronisers use their retimed outputs
set_case_analysis 0 [get_ports test_mode]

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

# host and relocation update ports
set update_inputs [get_ports {hu_valid hu_lpn[*] hu_ppn[*] hu_op[*] gu_valid gu_lpn[*] gu_ppn[*] gu_op[*]}]
set update_outputs [get_ports {hu_ready gu_ready}]
set_input_delay {*}$clk_outside -max 530 $update_inputs
set_input_delay {*}$clk_outside -min 0 $update_inputs
set_output_delay {*}$clk_outside -max 530 $update_outputs
set_output_delay {*}$clk_outside -min 0 $update_outputs

# lookup port
set lookup_inputs [get_ports {lk_req_valid lk_req_lpn[*]}]
set lookup_outputs [get_ports {lk_rsp_valid lk_rsp_hit lk_rsp_trim lk_rsp_error lk_rsp_ppn[*]}]
set_input_delay {*}$clk_outside -max 470 $lookup_inputs
set_input_delay {*}$clk_outside -min 0 $lookup_inputs
set_output_delay {*}$clk_outside -max 470 $lookup_outputs
set_output_delay {*}$clk_outside -min 0 $lookup_outputs

# journal stream
set_input_delay {*}$clk_outside -max 647 [get_ports jr_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports jr_tready]
set_output_delay {*}$clk_outside -max 647 [get_ports {jr_tvalid jr_tdata[*] jr_tlast}]
set_output_delay {*}$clk_outside -min 0 [get_ports {jr_tvalid jr_tdata[*] jr_tlast}]

# writeback requests
set_input_delay {*}$clk_outside -max 588 [get_ports wb_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports wb_ready]
set_output_delay {*}$clk_outside -max 588 [get_ports {wb_valid wb_segment[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {wb_valid wb_segment[*]}]

# APB on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan ports carry no function here, but the chains' shift paths are still timed.
# They take a tenth of the period, so that the wire to a bank's scan pins keeps the
# rest. Chain 1 is the pclk chain, every other chain is on clk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$clk_outside -max 118 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 118 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max 1000 [get_ports {scan_in[1]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$pclk_outside -max 1000 [get_ports {scan_out[1]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[1]}]

# Both resets are asynchronous and, with test_mode at 0, reach only the first
# stages of reset synchronisers in both domains. The bound keeps the release
# seen by every synchroniser of one reset within a clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# removal is not checked, because the synchroniser stages absorb a release next to an edge
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous. Every path between them enters a synchroniser
# or carries an APB command or response word, which is held while its request
# or acknowledge crosses and is read at least two destination edges after it.
# One clk period bounds the skew between a word and its qualifier.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# synchronisers and held words need no hold check across the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
