#!/usr/bin/env python3
"""Say whether a run's first failure is the symptom that release 1.6's RTL should show.

lost_word: a READ_STAGE of a word read back after it was written behind a
statistics pass returns other data. stats_busy: a placed read of STATUS
returns stats_busy set where neither expected value has it.
Words: the case's scenario, the symptom, the run's first BENCH FAIL line.
"""

import re
import sys

READ_STAGE = 0x3
STATS_BUSY = 1 << 11

path, symptom, failure = sys.argv[1], sys.argv[2], sys.argv[3]

# Each entry's line index, counted as the testbench counts it, with the last comment above it
entries = []
comment = ""
for text in open(path):
    text = text.strip()
    if text.startswith("//"):
        comment = text[2:].strip()
    elif text:
        entries.append((int(text, 16), comment))

found = re.search(r"line (\d+): (RING|RING_PLACED of line \d+) ([0-9a-f]{16}) returned ([0-9a-f]{8}), "
                  r"expected ([0-9a-f]{8})(?: or ([0-9a-f]{8}))?", failure)
if not found:
    sys.exit("symptom.py: no wrong result in '%s'" % failure)
line = int(found.group(1))
returned = int(found.group(4), 16)
expected = [int(value, 16) for value in found.group(5, 6) if value]
if line >= len(entries):
    sys.exit("symptom.py: line %d is not in %s" % (line, path))
entry, above = entries[line]

if symptom == "lost_word":
    if found.group(2) != "RING" or entry >> 88 != 0x03 or (entry >> 44) & 0xF != READ_STAGE:
        sys.exit("symptom.py: line %d is not a READ_STAGE" % line)
    if not above.startswith("Read back"):
        sys.exit("symptom.py: line %d does not read back a word written behind a pass" % line)
    print("%s: segment %d reads %08x, written %s" % (above, (entry >> 32) & 0xFF, returned,
                                                     " or ".join("%08x" % value for value in expected)))
elif symptom == "stats_busy":
    if not found.group(2).startswith("RING_PLACED"):
        sys.exit("symptom.py: line %d is not the result of a placed command" % line)
    if not returned & STATS_BUSY or any(value & STATS_BUSY for value in expected):
        sys.exit("symptom.py: STATUS %08x against %s does not differ in stats_busy"
                 % (returned, " or ".join("%08x" % value for value in expected)))
    print("%s: STATUS %08x, stats_busy set" % (above, returned))
else:
    sys.exit("symptom.py: unknown symptom %s" % symptom)
