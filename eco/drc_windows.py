#!/usr/bin/env python3
"""Which of sign-off's DRC windows hold a cell that the ECO added or a net
that it routed anew, and which of those the given DRC draws have checked.

drc_windows.py BASE.def ECO.def [DRC_FOLDER ...]

The deck runs on windows of about 10 um over the die: a grid of 23 x 16 on
release 1.0's die and 22 x 15 on release 1.5's. A draw's folder holds one GDS a window, whose place is read from the middle
of its M1 shapes. Fails when a window of the ECO has not been checked."""

import math
import os
import re
import sys

WINDOW_UM = 10.0


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    body = text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", body):
        name, master, x, y = match.groups()
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        components[name] = (master, float(x) / dbu, float(y) / dbu)
    nets = {}
    body = text.split("\nNETS")[1].split("END NETS")[0]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", body, re.M | re.S):
        nets[match.group(1)] = match.group(2)
    return dbu, die, components, nets


def grid(die):
    """Columns and rows of the deck's windows on a die"""
    return math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-6), math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-6)


def window(x, y, die):
    columns, rows = grid(die)
    column = min(columns - 1, max(0, int((x - die[0]) / ((die[2] - die[0]) / columns))))
    row = min(rows - 1, max(0, int((y - die[1]) / ((die[3] - die[1]) / rows))))
    return column, row


def route_windows(route, dbu, die):
    # Each wire segment covers the windows of its bounding box
    found = set()
    if "ROUTED" not in route:
        return found
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", route[route.index("ROUTED"):]):
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            px = float(x) / dbu if x != "*" else points[-1][0]
            py = float(y) / dbu if y != "*" else points[-1][1]
            points.append((px, py))
        for start, end in zip(points, points[1:] or points):
            first = window(min(start[0], end[0]), min(start[1], end[1]), die)
            last = window(max(start[0], end[0]), max(start[1], end[1]), die)
            for column in range(first[0], last[0] + 1):
                for row in range(first[1], last[1] + 1):
                    found.add((column, row))
    return found


def checked_windows(folder, die):
    import klayout.db as db
    found = set()
    names = [name for name in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", name)]
    if not names:
        sys.exit("drc_windows: %s holds no window" % folder)
    for name in names:
        layout = db.Layout()
        layout.read(os.path.join(folder, name))
        # Shapes that cross the window's edge are kept whole, so its place is
        # the median of the small shapes' middles
        xs, ys = [], []
        limit = 2.0 / layout.dbu
        for layer in layout.layer_indexes():
            for shape in layout.top_cell().begin_shapes_rec(layer).each():
                box = shape.shape().bbox().transformed(shape.trans())
                if box.width() < limit and box.height() < limit:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
        if not xs:
            sys.exit("drc_windows: %s holds no small shape" % name)
        xs.sort()
        ys.sort()
        centre = db.Point(xs[len(xs) // 2], ys[len(ys) // 2])
        found.add(window(centre.x * layout.dbu, centre.y * layout.dbu, die))
    return found


def main():
    base_path, eco_path = sys.argv[1:3]
    folders = sys.argv[3:]
    _, _, base_components, base_nets = read_def(base_path)
    dbu, die, components, nets = read_def(eco_path)
    added = [name for name in components if name not in base_components]
    rerouted = [name for name in nets if base_nets.get(name) != nets[name]]
    eco = {}
    for name in added:
        eco.setdefault(window(components[name][1], components[name][2], die), set()).add("cell")
    for name in rerouted:
        for place in route_windows(nets[name], dbu, die):
            eco.setdefault(place, set()).add("net")
    print("drc_windows: %d cells added, %d nets routed anew, %d of %d windows hold them"
          % (len(added), len(rerouted), len(eco), grid(die)[0] * grid(die)[1]))
    seen = set()
    for folder in folders:
        draw = checked_windows(folder, die)
        new = (draw & set(eco)) - seen
        seen |= draw & set(eco)
        print("drc_windows: %s checked %d windows, %d of them the ECO's, %d not seen before"
              % (folder, len(draw), len(draw & set(eco)), len(new)))
    missing = sorted(set(eco) - seen)
    for column, row in missing:
        print("drc_windows: window column %d row %d (%s) unchecked" % (column, row, " and ".join(sorted(eco[(column, row)]))))
    print("drc_windows: %s, %d of %d windows of the ECO checked" % ("PASS" if not missing else "FAIL", len(seen), len(eco)))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
