#!/usr/bin/env python3
"""Write the design description of release 1.3, the SRAM clock gates.

It is release 1.1's (build/eco/design.json, written by eco/design.py) with
the sources of build/lowpower/src, where eco/sram_gate.patch and the tests'
patches are applied over release 1.1's patches. The bench takes twelve runs
at most and release 1.1 has twelve, so the SRAM gate run follows the core
reset run in the same simulation.
Words: release 1.1's description, then the file to write.
"""

import json
import sys

ECO_SOURCE = "build/eco/src/"
SOURCE = "build/lowpower/src/"
HOST_RUN = "+test=core_reset"
FOLLOWING_RUN = "+then=sram_gate"

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))


def moved(name):
    if not name.startswith(ECO_SOURCE):
        sys.exit("lowpower/design.py: %s is not in %s" % (name, ECO_SOURCE))
    return SOURCE + name[len(ECO_SOURCE):]


design["files"] = [moved(name) for name in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["data"] = [moved(name) for name in bench["data"]]
if bench["plusargs"].count(HOST_RUN) != 1:
    sys.exit("lowpower/design.py: no single run %s to take %s" % (HOST_RUN, FOLLOWING_RUN))
bench["plusargs"] = [run + " " + FOLLOWING_RUN if run == HOST_RUN else run for run in bench["plusargs"]]
design["flow"] = {"config": "flow/config_lowpower.mk", "sdc": ["constraints/func.sdc"]}

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
