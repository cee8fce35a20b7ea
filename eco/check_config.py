#!/usr/bin/env python3
"""Check that the ECO's sign-off configuration repeats every table of 1.0's
but for its name, design, files, frozen table and goals."""

import sys
import tomllib

OWN = {"name", "design", "files", "frozen", "goal"}

base = tomllib.load(open(sys.argv[1], "rb"))
variant = tomllib.load(open(sys.argv[2], "rb"))
status = 0
for key in sorted((set(base) | set(variant)) - OWN):
    if base.get(key) != variant.get(key):
        print("eco-config-check: %s differs between %s and %s" % (key, sys.argv[1], sys.argv[2]))
        status = 1
if status == 0:
    print("eco-config-check: %s repeats every shared table of %s" % (sys.argv[2], sys.argv[1]))
sys.exit(status)
