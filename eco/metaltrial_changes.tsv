# Metal-only change list of the trial: LOADING resets to 0x0080, not 0x0100
#
# The reset has priority over every write of LOADING, so the new next state
# of a bit is rst ? new : old, where old is the net on its D pin today and
# rst the core reset, which is the complement of the synchronizer's second
# stage. Bit 8 now resets low (old AND NOT rst), bit 7 high (old OR rst).
#
# change	spare	beside	inputs	takes over
bit8_old_low	inv	u_cmd.loading_q[8]	A=d:u_cmd.loading_q[8]	-
bit8_reset	nor2	u_cmd.loading_q[8]	A=inverse:u_core_reset_sync.sync_second_q,B=spare:bit8_old_low	d:u_cmd.loading_q[8]
bit7_set_low	nor2	u_cmd.loading_q[7]	A=inverse:u_core_reset_sync.sync_second_q,B=d:u_cmd.loading_q[7]	-
bit7_reset	inv	u_cmd.loading_q[7]	A=spare:bit7_set_low	d:u_cmd.loading_q[7]
