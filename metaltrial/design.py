#!/usr/bin/env python3
"""Write the design description of the metal-only trial on the release 1.4 layout.

It is release 1.3's description (build/lowpower/design.json, written by
lowpower/design.py) with the sources of build/metaltrial/src, where the
LOADING reset patches are applied over release 1.3's sources. The bench runs
are kept as they are.
Words: release 1.3's description, then the file to write.
"""

import json
import sys

LOWPOWER_SOURCE = "build/lowpower/src/"
SOURCE = "build/metaltrial/src/"

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))


def moved(name):
    if not name.startswith(LOWPOWER_SOURCE):
        sys.exit("metaltrial/design.py: %s is not in %s" % (name, LOWPOWER_SOURCE))
    return SOURCE + name[len(LOWPOWER_SOURCE):]


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
design["flow"] = {"config": "flow/config_spares.mk", "sdc": ["constraints/func.sdc"]}

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
