#!/usr/bin/env python3
"""Write the design description of release 1.5, the compact die.

It is release 1.4's (build/spares/design.json, written by
spares/design.py): the same sources, bench and runs, laid out with the
settings of flow/config_compact.mk.
Words: release 1.4's description, then the file to write.
"""

import json
import sys

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
if design.get("flow", {}).get("config") != "flow/config_spares.mk":
    sys.exit("compact/design.py: %s is not release 1.4's description" % source)
design["flow"] = {"config": "flow/config_compact.mk", "sdc": ["constraints/func.sdc"]}

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
