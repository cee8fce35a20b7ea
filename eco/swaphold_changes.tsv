# Metal-only change list of release 1.6: CONTROL.swap_hold
#
# The hold register is a spare flop. Its next state is the RTL's
# rst ? 0 : (write of CONTROL ? data[2] : hold), built from the two nets that
# already select the write of adapt_enable and clamp_enable: _39387_ is
# (write of CONTROL) | rst and _39386_ its complement. Then
# NOT D = rst | write & NOT data[2] | NOT write & NOT hold, an AO22 and a NOR2.
# The flop gives NOT hold, which every other use takes as it is.
#
# Read-back: bit 2 of a READ_REG result is an AND5 (_51491_) of terms
# NOT(value & selected), one group of registers each. Its input E,
# NOT(BATCH_LENGTH[2] & index 0x01) (_21234_), gains the term
# NOT(hold & index 0x00), where _08229_ is (index != 0x00): an OA21.
#
# Tap control: the frame start (_08020_) and its complement (_08018_) reach
# the swap in three pins, the AO332 that forms the read set (_39661_: B1 and
# C2) and the OA211 of the armed next state (_68346_: A1). They move to
# frame start AND NOT hold and its complement, a NAND2 and an inverter.
# Every other load of the frame start stays where it is.
#
# change	spare	beside	inputs	takes over
hold	flop@control	u_cmd.command_q[2]	D=spare:hold_next	-
hold_keep	ao22@control	u_cmd.command_q[2]	A1=net:_39387_,A2=inverse:u_cmd.command_q[2],B1=net:_39386_,B2=spare:hold	-
hold_next	nor2@control	u_cmd.command_q[2]	A=spare:hold_keep,B=inverse:u_core_reset_sync.sync_second_q	-
hold_read	oa21@control	u_cmd.result_q[2]	A1=spare:hold,A2=net:_08229_,B=net:_21234_	pin:_51491_/E
frame_held_low	nand2@control	u_taps_control.swap_armed_q	A=net:_08020_,B=spare:hold	pin:_39661_/C2
frame_taken	inv@control	u_taps_control.swap_armed_q	A=spare:frame_held_low	pin:_39661_/B1+_68346_/A1
