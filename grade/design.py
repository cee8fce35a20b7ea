#!/usr/bin/env python3
"""Write the design description of release 1.2, the 1.15 GHz speed grade.

It is release 1.1's (build/eco/design.json, written by eco/design.py): the
same patched RTL, model, bench and cases, with the core clock at 869 ps and
the speed grade's layout settings and constraints. Sign-off's bench adds
+period_ns of the first clock to every run, the workload included, so that
the power check runs at the signed-off period.
Words: release 1.1's description, then the file to write.
"""

import json
import sys

PERIOD_NS = 0.869

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1 or design["clocks"][0]["port"] != "clk":
    sys.exit("grade/design.py: the first clock of %s is not clk" % source)
clocks[0]["period_ns"] = PERIOD_NS
clocks[0]["target_ns"] = PERIOD_NS
design["flow"] = {"config": "flow/config_1150.mk", "sdc": ["constraints/func_1150.sdc"]}

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
