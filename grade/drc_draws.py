#!/usr/bin/env python3
"""Windows that sign-off's DRC draws reached on a final layout, draw by draw.

drc_draws.py [--keep] FINAL.def MACRO.lef ... DRC_FOLDER ...

The folders are taken in the order given. A folder whose window files were
cut and then deleted to save room keeps their places in windows.tsv, which
--keep writes. Each line gives a draw's windows,
the new ones and the total; the last lines list the windows that no draw
reached, with the cells whose origin lies in each and the macros over it. Fails unless the last
three draws reached no new window."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from drc_windows import checked_windows, grid, read_def, window  # noqa: E402


def main():
    keep = "--keep" in sys.argv
    arguments = [word for word in sys.argv[1:] if word != "--keep"]
    def_path = arguments[0]
    lefs = [path for path in arguments[1:] if path.endswith(".lef")]
    folders = [path for path in arguments[1:] if not path.endswith(".lef")]
    sizes = {}
    for path in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    if len(folders) < 3:
        sys.exit("drc_draws: give at least three draws")
    _, die, components, _ = read_def(def_path)
    COLUMNS, ROWS = grid(die)
    contents = {}
    covered = {}
    width = (die[2] - die[0]) / COLUMNS
    height = (die[3] - die[1]) / ROWS
    for name, (master, x, y) in components.items():
        if master in sizes:
            # Orientation aside: the block's macros are placed R0 or MX
            for column in range(COLUMNS):
                for row in range(ROWS):
                    left, bottom = die[0] + column * width, die[1] + row * height
                    if x < left + width and x + sizes[master][0] > left and y < bottom + height and y + sizes[master][1] > bottom:
                        covered.setdefault((column, row), set()).add(master)
        else:
            contents.setdefault(window(x, y, die), []).append(master)
    unknown = set(master for master, _, _ in components.values() if master.startswith("fakeram")) - set(sizes)
    if unknown:
        sys.exit("drc_draws: no LEF size for %s" % ", ".join(sorted(unknown)))

    seen = set()
    gains = []
    for folder in folders:
        listing = os.path.join(folder, "windows.tsv")
        if os.path.exists(listing):
            draw = set(tuple(int(v) for v in line.split()) for line in open(listing) if not line.startswith("#"))
        else:
            draw = checked_windows(folder, die)
        if keep:
            with open(listing, "w") as output:
                output.write("# column\trow of each window that the draw cut\n")
                for column, row in sorted(draw):
                    output.write("%d\t%d\n" % (column, row))
        new = draw - seen
        seen |= draw
        gains.append(len(new))
        print("drc_draws: %s reached %d windows, %d new, %d so far" % (folder, len(draw), len(new), len(seen)))

    missing = sorted(set((column, row) for column in range(COLUMNS) for row in range(ROWS)) - seen)
    for column, row in missing:
        macros = sorted(covered.get((column, row), []))
        print("drc_draws: window column %d row %d not reached (%d cells%s)"
              % (column, row, len(contents.get((column, row), [])), ", under " + " and ".join(macros) if macros else ""))
    settled = all(gain == 0 for gain in gains[-3:])
    print("drc_draws: %s, %d of %d windows reached by %d draws, %d never; the last three draws %s"
          % ("PASS" if settled else "FAIL", len(seen), COLUMNS * ROWS, len(folders), len(missing),
             "reached no new window" if settled else "still reached new windows"))
    return 0 if settled else 1


if __name__ == "__main__":
    sys.exit(main())
