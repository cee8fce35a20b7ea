# Metal-only change list of release 1.7: the statistics mend, on release 1.6
#
# Ring wait: _08105_ is the OR3 of the init sweep, the solver's request and
# the statistics request, and it enters the two OR4s that block the ring's
# take of u_acc_lo (_39746_) and u_acc_hi (_39748_). Those two pins move to
# init sweep OR solver request OR running, a NOR2 and a NAND2 on the three
# registers, so the ring waits for the whole pass. The statistics request
# implies running, and the take no longer waits on the request's long cone.
# The enables of the macros keep _08105_, so the pass and the solver are
# granted as before.
#
# Stopped start: _23695_ is start, and the D net of stop_q carries the stop
# condition in a cycle of start, frame start OR a recent frame start, with
# the reset. The overrun flop's D gains start AND that (an AO21), and the
# running flop's OA331 (_68363_) takes NOT(reset OR start AND that) on its
# reset input C1 (an AO21 and an inverter), so such a start leaves the unit
# idle and only sets the overrun.
#
# change	spare	beside	inputs	takes over
ring_others_low	nor2@statistics	_39746_	A=value:u_init.sweep_q,B=value:u_solver.acc_req_q	-
ring_waits	nand2@statistics	_39746_	A=spare:ring_others_low,B=inverse:u_stats.running_q	pin:_39746_/A+_39748_/A
stopped_overrun	ao21@statistics	u_stats.overrun_q	A1=net:_23695_,A2=d:u_stats.stop_q,B=d:u_stats.overrun_q	d:u_stats.overrun_q
stopped_or_reset	ao21@statistics	_68363_	A1=net:_23695_,A2=d:u_stats.stop_q,B=inverse:u_core_reset_sync.sync_second_q	-
stopped_idle	inv@statistics	_68363_	A=spare:stopped_or_reset	pin:_68363_/C1
