# Connections of the clamp patch (eco/clamp_patch.v) to the 1.0 database.
# qn: the net on the register's QN pin. d: the net on its D pin, for an
# input, or its D pin itself, for an output. loads: the functional loads of
# the register's QN net, which move to the output. clock: the nearest leaf of
# the free-running core clock, for each new register.
# port	kind	register
clk	clock	-
rst	qn	u_core_reset_sync.sync_second_q
output_load_n	qn	u_history.valid_q[6]
lane0_round_n[15:0]	qn	u_lane0.round_q[15:0]
lane1_round_n[15:0]	qn	u_lane1.round_q[15:0]
state_n[2:0]	qn	u_cmd.state_q[2:0]
operation_n[3:0]	qn	u_cmd.command_q[47:44]
address_n[7:0]	qn	u_cmd.command_q[39:32]
data_n[14:0]	qn	u_cmd.command_q[14:0]
request_sync_n	qn	u_cmd.u_request_sync.sync_second_q
abandoned_n	qn	u_cmd.abandoned_q
result_data_d[14:0]	d	u_cmd.result_q[14:0]
result_code_high_d	d	u_cmd.result_q[33]
lane0_command_n[15:0]	loads	u_lane0.round_q[15:0]
lane1_command_n[15:0]	loads	u_lane1.round_q[15:0]
result_data_next[14:0]	d	u_cmd.result_q[14:0]
result_code_high_next	d	u_cmd.result_q[33]
