#!/usr/bin/env python3
"""Compare two timing models of the block, arc by arc: the largest change of
any table value and of any pin capacitance, by kind of arc.

compare_liberty.py BEFORE.lib AFTER.lib

Fails when the two models differ in their pins or arcs."""

import re
import sys


def arcs(path):
    text = open(path).read()
    found = {}
    for pin, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for kind in ("capacitance", "rise_capacitance", "fall_capacitance"):
            value = re.search(r"\n      %s : (\S+);" % kind, body)
            if value:
                found[(pin, kind, "-", 0)] = [float(value.group(1))]
        for index, timing in enumerate(re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S)):
            related = re.search(r'related_pin : "([^"]+)"', timing)
            kind = re.search(r"timing_type : (\w+)", timing)
            key_kind = kind.group(1) if kind else "combinational"
            for table, values in re.findall(r"(\w+)\(\w+\) \{\s*values\((.*?)\);", timing, re.S):
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)]
                found[(pin, key_kind + "/" + table, related.group(1) if related else "-", index)] = numbers
    return found


def main():
    before, after = arcs(sys.argv[1]), arcs(sys.argv[2])
    if set(before) != set(after):
        for key in sorted(set(before) ^ set(after))[:10]:
            print("compare_liberty: only in %s: %s" % (sys.argv[1] if key in before else sys.argv[2], key))
        print("compare_liberty: FAIL, the models differ in their pins or arcs")
        return 1
    worst = {}
    for key in sorted(before):
        if len(before[key]) != len(after[key]):
            # A table that the model writer drew with other breakpoints is
            # compared at its ends alone
            print("compare_liberty: %s of %s from %s has %d values before and %d after"
                  % (key[1], key[0], key[2], len(before[key]), len(after[key])))
            pairs = [(before[key][0], after[key][0]), (before[key][-1], after[key][-1])]
        else:
            pairs = list(zip(before[key], after[key]))
        change = max(abs(a - b) for a, b in pairs)
        kind = key[1]
        if kind not in worst or change > worst[kind][0]:
            worst[kind] = (change, key[0], key[2])
    for kind in sorted(worst):
        change, pin, related = worst[kind]
        print("compare_liberty: %-36s largest change %8.2f at %s (from %s)" % (kind, change, pin, related))
    print("compare_liberty: PASS, %d arcs and capacitances in both models" % len(before))
    return 0


if __name__ == "__main__":
    sys.exit(main())
