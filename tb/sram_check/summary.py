#!/usr/bin/env python3
"""Judge the SRAM gate checker's runs, or its runs on planted faults.

Words: 'runs' and the folder of run logs, or 'faults' and the folder of
fault folders. Each NAME.log has beside it NAME.status, the simulator's exit
code. Prints a table and exits 1 on any failure or unreached coverage.
"""

import glob
import os
import re
import sys

MACROS = ["u_hist_a0", "u_hist_a1", "u_hist_b0", "u_hist_b1", "u_taps", "u_acc_lo", "u_acc_hi"]
HISTORY_AND_TAPS = MACROS[:5]
MACRO_COVERS = ["first_reset_edge", "later_reset_edge", "ring_near_sweep_end", "ring_near_ring_reset",
                "ring_read_then_access", "ring_read_stop_access", "ring_write_then_access"]
GLOBAL_COVERS = ["solver_write_then_frame_start", "solver_last_write_then_frame_start", "arm_with_frame_start",
                 "solver_done_with_frame_start", "swap_taken"]

# Coverage that the runs must reach, summed over all of them
REQUIRED = ([(macro, cover) for macro in MACROS for cover in
             ("ring_near_sweep_end", "ring_near_ring_reset", "ring_read_then_access", "ring_read_stop_access")]
            + [(macro, "ring_write_then_access") for macro in HISTORY_AND_TAPS]
            + [(None, "solver_last_write_then_frame_start"), (None, "arm_with_frame_start")])

CHECK_LINE = re.compile(r"^SRAM CHECK \S+\.(u_\w+)\.u_sram_check: (\d+) cycles, (\d+) with ce, (\d+) opened by "
                        r"scan_en alone, (\d+) stopped, (\d+) read words compared, (\d+) failures$")
MACRO_COVER_LINE = re.compile(r"^SRAM COVER (u_\w+) (\w+) (\d+)(?: first (-?\d+))?$")
GLOBAL_COVER_LINE = re.compile(r"^SRAM COVER (\w+) (\d+)$")


def read_run(path):
    """Problems of one run, its checker lines by macro and its coverage."""
    problems = []
    status_path = path[:-len(".log")] + ".status"
    status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
    if status != "0":
        problems.append("exit status %s" % status)
    lines = open(path, errors="replace").read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        problems.append("bench: %s" % (verdicts[-1] if verdicts else "no verdict"))
    failures = [line for line in lines if line.startswith("SRAM CHECK FAIL")]
    if failures:
        problems.append(failures[0])

    checks = {}
    covers = {}
    firsts = {}
    for line in lines:
        match = CHECK_LINE.match(line)
        if match:
            checks[match.group(1)] = [int(value) for value in match.groups()[1:]]
            continue
        match = MACRO_COVER_LINE.match(line)
        if match:
            covers[(match.group(1), match.group(2))] = int(match.group(3))
            if match.group(4) is not None and int(match.group(4)) >= 0:
                firsts[(match.group(1), match.group(2))] = int(match.group(4))
            continue
        match = GLOBAL_COVER_LINE.match(line)
        if match:
            covers[(None, match.group(1))] = int(match.group(2))
    for macro in MACROS:
        if macro not in checks:
            problems.append("no checker summary for %s" % macro)
        elif checks[macro][5] != 0:
            problems.append("%s: %d checker failures" % (macro, checks[macro][5]))
        for cover in MACRO_COVERS:
            if (macro, cover) not in covers:
                problems.append("no coverage line %s %s" % (macro, cover))
    for cover in GLOBAL_COVERS:
        if (None, cover) not in covers:
            problems.append("no coverage line %s" % cover)
    return problems, checks, covers, firsts


def judge_runs(folder):
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    if not logs:
        print("sram check: no run logs in %s" % folder)
        return 1
    failed = 0
    totals = {}
    firsts = {}
    opened = {}
    print("%-40s %s" % ("run", "result"))
    for path in logs:
        name = os.path.basename(path)[:-len(".log")]
        problems, checks, covers, run_firsts = read_run(path)
        print("%-40s %s" % (name, "; ".join(problems) if problems else "pass"))
        failed += bool(problems)
        for key, count in covers.items():
            totals[key] = totals.get(key, 0) + count
        for key, first in run_firsts.items():
            firsts[key] = min(first, firsts.get(key, first))
        if name.endswith("-scan1"):
            for macro, values in checks.items():
                opened[macro] = opened.get(macro, 0) + values[2]

    print()
    print("%-10s %s" % ("macro", "  ".join("%s" % cover for cover in MACRO_COVERS)))
    for macro in MACROS:
        cells = []
        for cover in MACRO_COVERS:
            cell = str(totals.get((macro, cover), 0))
            if (macro, cover) in firsts:
                cell += " (first %d)" % firsts[(macro, cover)]
            cells.append(cell)
        print("%-10s %s" % (macro, "  ".join(cells)))
    for cover in GLOBAL_COVERS:
        print("%s %d" % (cover, totals.get((None, cover), 0)))

    missing = [key for key in REQUIRED if totals.get(key, 0) == 0]
    for macro, cover in missing:
        print("sram check: coverage not reached: %s" % (cover if macro is None else macro + " " + cover))
    closed = [macro for macro in MACROS if opened.get(macro, 0) == 0]
    for macro in closed:
        print("sram check: %s was never clocked by scan_en alone in a scan_en run" % macro)
    if failed or missing or closed:
        print("sram check: FAIL (%d of %d runs failed)" % (failed, len(logs)))
        return 1
    print("sram check: PASS, %d runs" % len(logs))
    return 0


def judge_faults(folder):
    faults = sorted(path for path in glob.glob(os.path.join(folder, "*")) if os.path.isdir(path))
    if not faults:
        print("sram check faults: no fault folders in %s" % folder)
        return 1
    missed = 0
    print("%-38s %-8s %-36s %s" % ("fault", "checker", "run", "bench"))
    for path in faults:
        fault = os.path.basename(path)
        logs = sorted(glob.glob(os.path.join(path, "*.log")))
        caught = None
        bench = "passed the runs made"
        for log in logs:
            lines = open(log, errors="replace").read().splitlines()
            if any(line.startswith("BENCH FAIL") for line in lines):
                bench = "failed"
            failures = [line for line in lines if line.startswith("SRAM CHECK FAIL")]
            if failures and caught is None:
                caught = (os.path.basename(log)[:-len(".log")], failures[0])
        if caught is None:
            missed += 1
            print("%-38s %-8s %-36s %s" % (fault, "MISSED", "%d runs" % len(logs), bench))
        else:
            print("%-38s %-8s %-36s %s" % (fault, "caught", caught[0], bench))
            print("    %s" % caught[1])
    if missed:
        print("sram check faults: FAIL, %d of %d faults missed" % (missed, len(faults)))
        return 1
    print("sram check faults: PASS, all %d faults caught by the checker" % len(faults))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("runs", "faults"):
        sys.exit("summary.py: say 'runs FOLDER' or 'faults FOLDER'")
    sys.exit(judge_runs(sys.argv[2]) if sys.argv[1] == "runs" else judge_faults(sys.argv[2]))
