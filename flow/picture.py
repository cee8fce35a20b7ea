#!/usr/bin/env python3
"""Floorplan picture of a layout DEF: macros, sliced lane registers, other
flops, logic, placement blockages and pins, one pixel per 0.2 um, with the
gcells of a congestion report on top. With BASE_DEF set, the cells that
that earlier layout lacks are marked, each with a 1 um border; with
MARK_CELLS set, the cells whose names match that pattern, each with a 2 um
border; with MARK_NETS naming a file of net names, one a line, the routed
wires of those nets.

picture.py LAYOUT.def PICTURE.png [slices.tsv] [congestion.rpt]"""

import os
import re
import struct
import sys
import zlib

SCALE = 5.0
COLOURS = {"logic": (170, 205, 232), "flop": (40, 100, 170), "sliced": (225, 85, 25),
           "macro": (130, 130, 130), "blockage": (250, 225, 160), "pin": (200, 0, 0),
           "congestion": (150, 0, 150), "new": (0, 170, 60), "net": (230, 0, 130)}


def master_sizes(lef_dir):
    sizes = {}
    for name in os.listdir(lef_dir):
        if not name.endswith(".lef"):
            continue
        master = None
        with open(os.path.join(lef_dir, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def main(def_path, png_path, slot_path=None, congestion_path=None):
    sizes = master_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef"))
    sliced = set()
    if slot_path and os.path.exists(slot_path):
        with open(slot_path) as slots:
            sliced = {line.split("\t")[0] for line in slots if not line.startswith("#")}
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    width, height = int((x1 - x0) * SCALE) + 1, int((y1 - y0) * SCALE) + 1
    image = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def fill(left, bottom, right, top, colour):
        for row in range(max(0, int((y1 - top) * SCALE)), min(height, int((y1 - bottom) * SCALE) + 1)):
            start, end = max(0, int((left - x0) * SCALE)), min(width, int((right - x0) * SCALE) + 1)
            image[row][3 * start:3 * end] = bytes(colour) * (end - start)

    blockages = text.split("\nBLOCKAGES")[1].split("END BLOCKAGES")[0] if "\nBLOCKAGES" in text else ""
    for match in re.finditer(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
        fill(*(float(v) / dbu for v in match.groups()), COLOURS["blockage"])

    components = text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
    layers = {"macro": [], "logic": [], "flop": [], "sliced": [], "new": []}
    base = None
    if os.environ.get("BASE_DEF"):
        base_text = open(os.environ["BASE_DEF"]).read().split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
        base = set(re.findall(r"^\s*- (\S+) ", base_text, re.M))
    marked = re.compile(os.environ["MARK_CELLS"]) if os.environ.get("MARK_CELLS") else None
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if master not in sizes or master.startswith(("TAPCELL", "FILL", "DECAP")):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        kind = ("macro" if master.startswith("fakeram") else "sliced" if name in sliced
                else "flop" if master.startswith(("SDFH", "DFF")) else "logic")
        layers[kind].append((float(x) / dbu, float(y) / dbu, w, h))
        if base is not None and name not in base:
            layers["new"].append((float(x) / dbu - 1, float(y) / dbu - 1, w + 2, h + 2))
        if marked and marked.fullmatch(name):
            layers["new"].append((float(x) / dbu - 2, float(y) / dbu - 2, w + 4, h + 4))
    for kind in ("logic", "flop", "macro", "sliced", "new"):
        for x, y, w, h in layers[kind]:
            fill(x, y, x + w, y + h, COLOURS[kind])

    if os.environ.get("MARK_NETS"):
        wanted = {line.strip() for line in open(os.environ["MARK_NETS"]) if line.strip()}
        nets = text.split("\nNETS")[1].split("END NETS")[0]
        drawn = set()
        for match in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
            name = match.group(1).replace("\\", "")
            if name not in wanted or "ROUTED" not in match.group(2):
                continue
            drawn.add(name)
            route = match.group(2)
            for statement in re.split(r"\b(?:ROUTED|NEW)\b", route[route.index("ROUTED"):]):
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                    px = float(x) / dbu if x != "*" else points[-1][0]
                    py = float(y) / dbu if y != "*" else points[-1][1]
                    points.append((px, py))
                for (ax, ay), (bx, by) in zip(points, points[1:] or points):
                    fill(min(ax, bx) - 0.3, min(ay, by) - 0.3, max(ax, bx) + 0.3, max(ay, by) + 0.3, COLOURS["net"])
        missing = wanted - drawn
        if missing:
            sys.exit("picture.py: no routed wire for %s" % ", ".join(sorted(missing)))

    pins = text.split("\nPINS")[1].split("END PINS")[0]
    for match in re.finditer(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", pins):
        x, y = (float(v) / dbu for v in match.groups())
        fill(x - 0.6, y - 0.6, x + 0.6, y + 0.6, COLOURS["pin"])

    if congestion_path:
        with open(congestion_path) as report:
            for match in re.finditer(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", report.read()):
                left, bottom, right, top = (float(v) for v in match.groups())
                fill(left, bottom, right, top, COLOURS["congestion"])

    raw = b"".join(b"\x00" + bytes(row) for row in image)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(*sys.argv[1:5])
