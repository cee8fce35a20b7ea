#!/usr/bin/env python3
"""Copy release 1.7's RTL with one fault planted in or around the statistics mend.

Words: the fault, the RTL folder to copy, the new folder.
"""

import os
import shutil
import sys

ARBITER = "goshawk_mem_arbiter.v"
STATISTICS = "goshawk_stats.v"
TOP = "goshawk_mfb.v"

FREE = "    wire acc_free = ~init_write & ~stats_busy & ~solver_acc_req;\n"
TAKES = """    wire cmd_acc_lo_take = cmd_acc_lo_req & acc_free;
    wire cmd_acc_hi_take = cmd_acc_hi_req & acc_free;
"""
REQUESTS_FREE = "    wire acc_free_of_requests = ~init_write & ~stats_acc_req & ~solver_acc_req;\n"
ARBITER_BUSY = """        .stats_acc_grant        (stats_acc_grant),
        .stats_busy             (stats_busy),
        .solver_acc_req         (solver_acc_req),
"""
START_RUNNING = "                running_q <= ~start_stopped;\n"
START_OVERRUN = "                overrun_q <= start_stopped;\n"
STOPPED = "    assign start_stopped = frame_start | (recent_frame_start_q != 4'd0);"
EMPTY_DONE = "    assign empty_done = running_q & stop_q & (pairs_fetched_q == 8'd0);"

# Each fault replaces texts of one file, each of which must occur exactly once
FAULTS = {
    "waits_on_requests": (ARBITER, [(FREE, FREE.replace("~stats_busy", "~stats_acc_req"))]),
    "waits_for_lo_only": (ARBITER, [
        (FREE, FREE + REQUESTS_FREE),
        (TAKES, TAKES.replace("cmd_acc_hi_req & acc_free", "cmd_acc_hi_req & acc_free_of_requests")),
    ]),
    "waits_for_hi_only": (ARBITER, [
        (FREE, FREE + REQUESTS_FREE),
        (TAKES, TAKES.replace("cmd_acc_lo_req & acc_free", "cmd_acc_lo_req & acc_free_of_requests")),
    ]),
    "busy_unconnected": (TOP, [(ARBITER_BUSY, ARBITER_BUSY.replace("(stats_busy)", "(1'b0)"))]),
    "solver_not_waited": (ARBITER, [(FREE, FREE.replace(" & ~solver_acc_req", ""))]),
    "stopped_start_runs": (STATISTICS, [(START_RUNNING, "                running_q <= 1'b1;\n")]),
    "stopped_start_no_overrun": (STATISTICS, [(START_OVERRUN, "")]),
    "every_start_overruns": (STATISTICS, [(START_OVERRUN, "                overrun_q <= 1'b1;\n")]),
    "stop_window_ignored": (STATISTICS, [(STOPPED, "    assign start_stopped = frame_start;")]),
    "empty_stop_hangs": (STATISTICS, [(EMPTY_DONE, "    assign empty_done = 1'b0;")]),
}

fault, source, target = sys.argv[1:4]
if fault not in FAULTS:
    sys.exit("plant_fault.py: unknown fault %s" % fault)
if os.path.exists(target):
    shutil.rmtree(target)
shutil.copytree(source, target)
module, changes = FAULTS[fault]
path = os.path.join(target, module)
text = open(path).read()
for old, new in changes:
    if text.count(old) != 1:
        sys.exit("plant_fault.py: %r is not in %s exactly once" % (old, path))
    text = text.replace(old, new)
with open(path, "w") as output:
    output.write(text)
