#!/usr/bin/env python3
"""Copy release 1.6's RTL with one fault planted in or around the swap hold.

Words: the fault, the RTL folder to copy, the new folder.
"""

import os
import shutil
import sys

EXECUTOR = "goshawk_cmd_exec.v"
TAPS = "goshawk_tap_control.v"
TOP = "goshawk_mfb.v"
STATISTICS = "goshawk_stats.v"
SOLVER = "goshawk_solver.v"

CONTROL_WRITE = """                REG_CONTROL: begin
                    adapt_enable_q <= data[0];
                    clamp_enable_q <= data[1];
                    swap_hold_q <= data[2];
                end
"""
CONTROL_WRITE_WITHOUT_HOLD = """                REG_CONTROL: begin
                    adapt_enable_q <= data[0];
                    clamp_enable_q <= data[1];
                end
"""
WRITE_DECODE = """        end else if (register_write) begin
            case (address)
"""
FRAME = "    wire swap_frame = frame_start & ~swap_hold;"
APPLY = "    wire swap_apply = swap_frame & swap_armed_q;"
ARM = "swap_armed_q <= solver_done | swap_request | (swap_armed_q & ~swap_frame);"
SWAP_REQUEST = "    assign swap_request = swap_request_q;\n"
SECOND_SWAP = APPLY + """

    reg swap_again_q = 1'b0;

    always @(posedge clk)
        if (rst | swap_apply)
            swap_again_q <= 1'b0;
        else if (swap_request & swap_armed_q)
            swap_again_q <= 1'b1;"""
LAST_WRITE = """                        if (pair_q == 7'd127) begin
                            done_q <= 1'b1;
"""

# Each fault replaces texts of one file, each of which must occur exactly once
FAULTS = {
    "reset_value": (EXECUTOR, [("            swap_hold_q <= 1'b0;\n", "            swap_hold_q <= 1'b1;\n")]),
    "write_data_bit": (EXECUTOR, [("swap_hold_q <= data[2];", "swap_hold_q <= data[1];")]),
    "write_never": (EXECUTOR, [(CONTROL_WRITE, CONTROL_WRITE_WITHOUT_HOLD)]),
    "write_any_register": (EXECUTOR, [
        (CONTROL_WRITE, CONTROL_WRITE_WITHOUT_HOLD),
        (WRITE_DECODE, WRITE_DECODE.replace("            case", "            swap_hold_q <= data[2];\n            case")),
    ]),
    "read_back_zero": (EXECUTOR, [("{29'd0, swap_hold_q, clamp_enable_q, adapt_enable_q}",
                                   "{29'd0, 1'b0, clamp_enable_q, adapt_enable_q}")]),
    "hold_inverted": (TAPS, [(FRAME, "    wire swap_frame = frame_start & swap_hold;")]),
    "hold_stuck_0": (TAPS, [(FRAME, "    wire swap_frame = frame_start;")]),
    "hold_stuck_1": (TAPS, [(FRAME, "    wire swap_frame = 1'b0;")]),
    "hold_on_arm_only": (TAPS, [(APPLY, "    wire swap_apply = frame_start & swap_armed_q;")]),
    "hold_on_flip_only": (TAPS, [(ARM, "swap_armed_q <= solver_done | swap_request | (swap_armed_q & ~frame_start);")]),
    "hold_one_cycle_late": (TAPS, [(FRAME, "    reg swap_hold_late = 1'b0;\n\n    always @(posedge clk)\n"
                                           "        swap_hold_late <= swap_hold;\n\n"
                                           "    wire swap_frame = frame_start & ~swap_hold_late;")]),
    "swap_arms_early": (EXECUTOR, [(SWAP_REQUEST, "    assign swap_request = (state_q == STATE_EXECUTE) & "
                                                  "(operation == OP_SWAP) & ~solver_busy;\n")]),
    "swap_arms_late": (EXECUTOR, [(SWAP_REQUEST, "    reg swap_request_late_q = 1'b0;\n\n    always @(posedge clk)\n"
                                                 "        swap_request_late_q <= swap_request_q;\n\n"
                                                 "    assign swap_request = swap_request_late_q;\n")]),
    "second_swap_kept": (TAPS, [(APPLY, SECOND_SWAP),
                                (ARM, "swap_armed_q <= solver_done | swap_request | (swap_armed_q & ~swap_frame)"
                                      " | (swap_again_q & swap_frame);")]),
    "swap_disarmed_by_swap": (TAPS, [(ARM, "swap_armed_q <= solver_done | (swap_request & ~swap_armed_q)"
                                           " | (swap_armed_q & ~swap_frame & ~swap_request);")]),
    "reload_disarms": (TAPS, [(ARM, "swap_armed_q <= solver_done | swap_request"
                                    " | (swap_armed_q & ~swap_frame & ~reload_busy);")]),
    "start_needs_adapt": (TOP, [("        .start               (solver_start),\n",
                                 "        .start               (solver_start & adapt_enable),\n")]),
    "batch_rechecked": (STATISTICS, [("pass_trigger & adapt_enable & ~batch_full_q & ",
                                      "pass_trigger & adapt_enable & ~(batch_full_q & "
                                      "(batch_count_q > {1'b0, batch_length})) & ")]),
    "hold_on_ring_swap_only": (TAPS, [(FRAME, "    reg solver_armed_q = 1'b0;\n\n    always @(posedge clk)\n"
                                              "        solver_armed_q <= ~rst & (solver_done | (solver_armed_q & swap_armed_q"
                                              " & ~swap_request));\n\n"
                                              "    wire swap_frame = frame_start & (~swap_hold | solver_armed_q);")]),
    "solver_arms_early": (SOLVER, [(LAST_WRITE, "                        done_q <= pair_q == 7'd126;\n"
                                                "                        if (pair_q == 7'd127) begin\n")]),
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
