#!/usr/bin/env python3
"""Copy the RTL with one fault planted in the clock gate of one SRAM wrapper.

Words: the fault, the wrapper module, the RTL folder to copy, the new folder.
"""

import os
import shutil
import sys

GATE = "    goshawk_clock_gate u_clock_gate (\n"

# Each fault replaces one text that must occur exactly once in the wrapper
FAULTS = {
    "enable_high": [(".enable    (ce),", ".enable    (1'b1),")],
    "enable_delayed": [
        (".enable    (ce),", ".enable    (ce_delayed),"),
        (GATE, "    reg ce_delayed = 1'b0;\n\n    always @(posedge clk)\n        ce_delayed <= ce;\n\n" + GATE),
    ],
    "write_only": [(".enable    (ce),", ".enable    (ce & we),")],
    "gate_left_out": [(".clk     (macro_clk),", ".clk     (clk),")],
    "test_enable_low": [(".scan_en   (scan_en),", ".scan_en   (1'b0),")],
}

fault, module, source, target = sys.argv[1:5]
if fault not in FAULTS:
    sys.exit("plant_fault.py: unknown fault %s" % fault)
if os.path.exists(target):
    shutil.rmtree(target)
shutil.copytree(source, target)
path = os.path.join(target, module + ".v")
text = open(path).read()
for old, new in FAULTS[fault]:
    if text.count(old) != 1:
        sys.exit("plant_fault.py: %r is not in %s exactly once" % (old, path))
    text = text.replace(old, new)
with open(path, "w") as output:
    output.write(text)
