#!/usr/bin/env python3
"""Write the design description of release 1.7, the statistics mend.

It is release 1.6's (build/swaphold/design.json, written by
swaphold/design.py) with the sources of build/statsfix/src, where the
statistics patches are applied over release 1.6's sources.
Words: release 1.6's description, then the file to write.
"""

import json
import sys

SWAPHOLD_SOURCE = "build/swaphold/src/"
SOURCE = "build/statsfix/src/"
# The bench takes twelve runs at most, so the two new runs follow older ones
# in their simulations
RUNS = {
    "+test=short_frames": "+test=short_frames +then=ring_behind_pass",
    "+test=adapt": "+test=adapt +then=unstarted_pass",
}

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
if not any(name.startswith(SWAPHOLD_SOURCE) for name in design["files"]):
    sys.exit("statsfix/design.py: %s is not release 1.6's description" % source)


def moved(name):
    if not name.startswith(SWAPHOLD_SOURCE):
        sys.exit("statsfix/design.py: %s is not in %s" % (name, SWAPHOLD_SOURCE))
    return SOURCE + name[len(SWAPHOLD_SOURCE):]


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
if not set(RUNS) <= set(bench["plusargs"]):
    sys.exit("statsfix/design.py: %s has no run %s" % (source, ", ".join(sorted(set(RUNS) - set(bench["plusargs"])))))
bench["plusargs"] = [RUNS.get(run, run) for run in bench["plusargs"]]

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
