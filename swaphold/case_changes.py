#!/usr/bin/env python3
"""Check that a release 1.6 scenario differs from release 1.3's only where CONTROL.swap_hold reads back.

Words: release 1.3's scenario, release 1.6's, and how many lines differ.
"""

import sys

READ_CONTROL = "03" + "000000" + "%016x" % (1 << 44)
SWAP_HOLD = 0x4

old_path, new_path, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
old = open(old_path).read().splitlines()
new = open(new_path).read().splitlines()
if len(old) != len(new):
    sys.exit("case_changes.py: %s has %d lines and %s %d" % (old_path, len(old), new_path, len(new)))

changed = 0
entry = None
for number, (before, after) in enumerate(zip(old, new), 1):
    if before != after:
        changed += 1
        where = "%s line %d" % (new_path, number)
        if entry != READ_CONTROL:
            sys.exit("case_changes.py: %s does not follow a READ_REG of CONTROL" % where)
        if len(before) != 24 or len(after) != 24 or before[:16] != after[:16] or not after.startswith("04"):
            sys.exit("case_changes.py: %s is not the same EXPECT with other data" % where)
        old_data, new_data = int(before[16:], 16), int(after[16:], 16)
        if old_data & SWAP_HOLD or new_data != old_data | SWAP_HOLD:
            sys.exit("case_changes.py: %s reads %08x where release 1.3 reads %08x" % (where, new_data, old_data))
    if not after.startswith("//"):
        entry = after
if changed != count:
    sys.exit("case_changes.py: %s differs in %d lines, not %d" % (new_path, changed, count))
print("%s: %d CONTROL read-backs with swap_hold set, nothing else changed" % (new_path, changed))
