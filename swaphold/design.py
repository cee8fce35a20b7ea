#!/usr/bin/env python3
"""Write the design description of release 1.6, the held swap.

It is release 1.5's (build/compact/design.json, written by compact/design.py)
with the sources of build/swaphold/src, where the swap hold patches are
applied over release 1.3's sources, and the bench's swap_hold run added.
Words: release 1.5's description, then the file to write.
"""

import json
import sys

LOWPOWER_SOURCE = "build/lowpower/src/"
SOURCE = "build/swaphold/src/"
# The bench takes twelve runs at most, so swap_hold follows tap_writes in its simulation
RUNS = {"+test=tap_writes": "+test=tap_writes +then=swap_hold"}

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
if design.get("flow", {}).get("config") != "flow/config_compact.mk":
    sys.exit("swaphold/design.py: %s is not release 1.5's description" % source)


def moved(name):
    if not name.startswith(LOWPOWER_SOURCE):
        sys.exit("swaphold/design.py: %s is not in %s" % (name, LOWPOWER_SOURCE))
    return SOURCE + name[len(LOWPOWER_SOURCE):]


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
if not set(RUNS) <= set(bench["plusargs"]):
    sys.exit("swaphold/design.py: %s has no run %s" % (source, ", ".join(sorted(set(RUNS) - set(bench["plusargs"])))))
bench["plusargs"] = [RUNS.get(run, run) for run in bench["plusargs"]]

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
