#!/usr/bin/env python3
"""Print the simulation inputs of a design description, one per line.

Words: the description, then 'files' (RTL and bench sources) or 'runs'
(name, a tab, the run's plusargs and the first clock's period).
"""

import json
import sys

design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    for name in design["files"] + design["bench"]["files"]:
        print(name)
elif sys.argv[2] == "runs":
    period = design["clocks"][0]["period_ns"]
    for plusargs in design["bench"]["plusargs"]:
        name = "-".join(word.split("=", 1)[-1] for word in plusargs.split())
        print("%s\t%s +period_ns=%s" % (name, plusargs, period))
else:
    sys.exit("design_runs.py: say 'files' or 'runs'")
