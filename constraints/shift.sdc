# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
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

# shift mode: every scan flip-flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# port model
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# scan chains
set chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                        scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                         scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 3000 $chain_in
set_input_delay {*}$core -min 0 $chain_in
set_output_delay {*}$core -max 3000 $chain_out
set_output_delay {*}$core -min 0 $chain_out
set_input_delay {*}$cfg -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[16]}]
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# functional ports
set core_in [get_ports {smp_valid smp_i[*] smp_q[*] smp_subband[*] smp_first smp_last smp_slot
                        wgt_valid wgt_data[*] wgt_last rdo_req_valid rdo_req_subband[*] pt_in_valid pt_in_data[*]}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {smp_ready wgt_ready rdo_req_ready rdo_valid rdo_last rdo_index[*] rdo_i[*] rdo_q[*]
                         pt_out_valid pt_out_data[*]}]
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$cfg -max 3000 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg -max 3000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# resets
# core_rst_n is asynchronous and enters a two-flop synchronizer, so only its settling within one period is bounded
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer's first stage may capture the reset edge in either cycle, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n likewise enters a synchronizer in the cfg_clk domain
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# its first stage may capture the edge in either cycle
set_false_path -hold -from [get_ports cfg_rst_n]

# clock domain crossings
# The chains never cross domains, and the functional crossings pass two-flop synchronizers, so one shift period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the same bound towards cfg_clk
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# nor in the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
