# port	direction	database	what it carries in level nie's routed netlist
write_strobe	input	net _14419_	execute and held_write_q
address_low_n	input	net _12618_	not (held_addr_q[0] and not held_addr_q[1])
address_pair_n	input	net _12648_	not (held_addr_q[2] and held_addr_q[3])
address_upper_zero	input	net net7280	held_addr_q[13:4] == 0
read_strobe	input	net _12597_	execute and not held_write_q, the read-data hold register's load
write_data_n	input	pin u_regs.held_wdata_q[0]$_DFFE_PP_/QN	not held_wdata_q[0]
core_reset	input	pin u_core_rst_sync.sync_q$_DFF_P_/QN	the synchronized core reset
rdata_hold	input	pin _45521_/B1	the read-data hold register's bit 0, on the hold term of its next state (an AO32)
rdata_keep	input	pin _45521_/B2	not the load of the read-data hold register, the hold term's select
tone_load	input	net net1655	opens, the load of the tone's CONFIG fields
tone_hold	input	net net1654	not opens
tail_load	input	pin u_front.tail_q$_DFFE_PP_/QN	not tail_q, the load of the tail's fields
tail_hold	input	net _15714_	tail_q
zout_load	input	net _15698_	tail_done, the load of the z_out fields
zout_hold	input	net net1890	not tail_done
limit_over_next	input	pin u_median.limit_over_q$_DFF_P_/D	limit_over_q's next state
rdata_hold_patched	output	pin _45521_/B1	replaces rdata_hold on the pin
rdata_keep_patched	output	pin _45521_/B2	replaces rdata_keep on the pin
limit_over_next_patched	output	pin u_median.limit_over_q$_DFF_P_/D	replaces limit_over_next on the pin
