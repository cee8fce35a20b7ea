#!/usr/bin/env python3
"""Compare two GDS files of one block layer by layer: the shapes of each
layer over the whole top cell, flattened, XORed. Prints one line a layer
that holds shapes in either file, then the layers that differ and, given
the layout's DEF, the sign-off DRC windows that the differences touch. Fails
when a file cannot be read or has no top cell.

compare_gds.py BEFORE.gds AFTER.gds [LAYOUT.def]"""

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import read_def, window  # noqa: E402


def layer_names(path):
    names = {}
    if path and os.path.exists(path):
        for name, source in re.findall(r"<name>([^<]*)</name>.*?<source>(\d+/\d+)@", open(path).read(), re.S):
            names[source] = " ".join(name.split()[3:]) or name
    return names


def top(path):
    layout = db.Layout()
    layout.read(path)
    cells = layout.top_cells()
    if len(cells) != 1:
        sys.exit("compare_gds: %s has %d top cells" % (path, len(cells)))
    return layout, cells[0]


def main():
    before_path, after_path = sys.argv[1], sys.argv[2]
    def_path = sys.argv[3] if len(sys.argv) > 3 else None
    lyp = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    names = layer_names(lyp)
    before, before_top = top(before_path)
    after, after_top = top(after_path)
    keys = sorted(set((info.layer, info.datatype) for info in before.layer_infos())
                  | set((info.layer, info.datatype) for info in after.layer_infos()))
    changed = []
    touched = set()
    die = read_def(def_path)[1] if def_path else None
    for layer, datatype in keys:
        regions = []
        for layout, cell in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
            regions.append(region)
        texts = []
        for layout, cell in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            texts.append(0 if index is None else db.Texts(cell.begin_shapes_rec(index)).count())
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        label = names.get("%d/%d" % (layer, datatype), "")
        state = "differs" if not difference.is_empty() or texts[0] != texts[1] else "equal"
        print("compare_gds: %3d/%-3d %-18s %-7s %9d shapes before, %9d after, XOR %10.4f um2, texts %d/%d"
              % (layer, datatype, label, state, regions[0].count(), regions[1].count(), area, texts[0], texts[1]))
        if state == "differs":
            changed.append("%d/%d %s" % (layer, datatype, label))
            if die:
                for polygon in difference.each():
                    box = polygon.bbox()
                    low = window(box.left * before.dbu, box.bottom * before.dbu, die)
                    high = window(box.right * before.dbu, box.top * before.dbu, die)
                    touched |= set((column, row) for column in range(low[0], high[0] + 1)
                                   for row in range(low[1], high[1] + 1))
    print("compare_gds: %d of %d layers differ: %s" % (len(changed), len(keys), ", ".join(changed) or "none"))
    if die:
        print("compare_gds: the differences touch %d DRC windows: %s"
              % (len(touched), " ".join("%d,%d" % place for place in sorted(touched))))


main()
