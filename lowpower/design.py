#!/usr/bin/env python3
"""Write the design description of release 1.3, the SRAM clock gates.

It is release 1.1's (build/eco/design.json, written by eco/design.py) with
the sources of build/lowpower/src, where eco/sram_gate.patch is applied over
release 1.1's patches, and the bench runs that release 1.3 adds.
Words: release 1.1's description, then the file to write.
"""

import json
import sys

ECO_SOURCE = "build/eco/src/"
SOURCE = "build/lowpower/src/"
TESTS = []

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
bench["plusargs"] += ["+test=%s" % name for name in TESTS]
design["flow"] = {"config": "flow/config_lowpower.mk", "sdc": ["constraints/func.sdc"]}

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
