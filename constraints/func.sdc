# clocks
create_clock -name core_clk -period 625 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have typical views only, so they get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# functional mode: the shift enable is held low
set_case_analysis 0 [get_ports scan_en]

# port model
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# sample port
set sample_in [get_ports {smp_valid smp_i[*] smp_q[*] smp_subband[*] smp_first smp_last smp_slot}]
set_input_delay {*}$core -max 270 $sample_in
set_input_delay {*}$core -min 0 $sample_in
set_output_delay {*}$core -max 340 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# weight port
set weight_in [get_ports {wgt_valid wgt_data[*] wgt_last}]
set_input_delay {*}$core -max 300 $weight_in
set_input_delay {*}$core -min 0 $weight_in
set_output_delay {*}$core -max 340 [get_ports wgt_ready]
set_output_delay {*}$core -min 0 [get_ports wgt_ready]

# readout
set request_in [get_ports {rdo_req_valid rdo_req_subband[*]}]
set_input_delay {*}$core -max 300 $request_in
set_input_delay {*}$core -min 0 $request_in
set readout_out [get_ports {rdo_req_ready rdo_valid rdo_last rdo_index[*] rdo_i[*] rdo_q[*]}]
set_output_delay {*}$core -max 340 $readout_out
set_output_delay {*}$core -min 0 $readout_out

# pass-through
set_input_delay {*}$core -max 373 [get_ports {pt_in_valid pt_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_in_valid pt_in_data[*]}]
set_output_delay {*}$core -max 373 [get_ports {pt_out_valid pt_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {pt_out_valid pt_out_data[*]}]

# scan ports, idle in this mode, each on the clock of its chain
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 270 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 340 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$cfg -max 270 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg -max 340 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[16]}]

# register port
set register_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg -max 2000 $register_in
set_input_delay {*}$cfg -min 0 $register_in
set_output_delay {*}$cfg -max 2000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# resets
# core_rst_n is asynchronous and enters a two-flop synchronizer, so only its settling within one period is bounded
set_max_delay 625 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer's first stage may capture the reset edge in either cycle, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n likewise enters a synchronizer in the cfg_clk domain
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# its first stage may capture the edge in either cycle
set_false_path -hold -from [get_ports cfg_rst_n]

# clock domain crossings
# The register port holds address and data stable through a four-phase handshake whose levels pass two-flop synchronizers,
# so a crossing from cfg_clk only needs to settle within one core_clk period.
set_max_delay 625 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the acknowledge level and the read data are bounded the same way towards cfg_clk
set_max_delay 625 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# nor in the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
