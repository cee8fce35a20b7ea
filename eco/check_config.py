#!/usr/bin/env python3
"""Check that a variant's sign-off configuration (the ECO's, the speed
grade's) repeats every table of 1.0's but for its name, design, files,
frozen table and goals. --sdc OLD=NEW lets a mode name the variant's copy of
a constraints file in place of 1.0's.
Words: 1.0's configuration, the variant's, then any --sdc pairs."""

import argparse
import sys
import tomllib

OWN = {"name", "design", "files", "frozen", "goal"}

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("variant")
parser.add_argument("--sdc", action="append", default=[], metavar="OLD=NEW")
args = parser.parse_args()
renamed = dict(pair.split("=", 1) for pair in args.sdc)

base = tomllib.load(open(args.base, "rb"))
variant = tomllib.load(open(args.variant, "rb"))
for mode in base.get("mode", []):
    mode["sdc"] = [renamed.get(name, name) for name in mode.get("sdc", [])]
unused = set(renamed.values()) - {name for mode in variant.get("mode", []) for name in mode.get("sdc", [])}
status = 0
for name in sorted(unused):
    print("check_config: %s names no %s" % (args.variant, name))
    status = 1
for key in sorted((set(base) | set(variant)) - OWN):
    if base.get(key) != variant.get(key):
        print("check_config: %s differs between %s and %s" % (key, args.base, args.variant))
        status = 1
if status == 0:
    print("check_config: %s repeats every shared table of %s" % (args.variant, args.base))
sys.exit(status)
