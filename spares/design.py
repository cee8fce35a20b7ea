#!/usr/bin/env python3
"""Write the design description of release 1.4, the spare cells.

It is release 1.3's (build/lowpower/design.json, written by
lowpower/design.py): the same sources, bench and runs, laid out with the
settings of flow/config_spares.mk.
Words: release 1.3's description, then the file to write.
"""

import json
import sys

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
if design.get("flow", {}).get("config") != "flow/config_lowpower.mk":
    sys.exit("spares/design.py: %s is not release 1.3's description" % source)
design["flow"] = {"config": "flow/config_spares.mk", "sdc": ["constraints/func.sdc"]}

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
