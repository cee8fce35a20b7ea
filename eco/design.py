#!/usr/bin/env python3
"""Write the design description of the release 1.1 ECO from design.json."""

import json
import sys

SOURCE = "build/eco/src/"

design = json.load(open("design.json"))
design["files"] = [SOURCE + name for name in design["files"]]
design["model"] = SOURCE + design["model"]
bench = design["bench"]
bench["files"] = [SOURCE + name for name in bench["files"]]
bench["data"] = [SOURCE + name for name in bench["data"]]
bench["plusargs"].append("+test=clamp")
design["lineage"]["documents"] = []

with open(sys.argv[1], "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
