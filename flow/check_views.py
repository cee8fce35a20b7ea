"""Hand-off views against the final DEF"""

import argparse
import hashlib
import math
import re
import sys

TOP = "goshawk_mfb"


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")


# DEF pins

def def_pins(path):
    """Die box and pins of the DEF: name -> (direction, use, [(layer, box)])."""
    die = None
    pins = {}
    with open(path) as handle:
        text = []
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            if line.startswith("PINS") or text:
                text.append(line)
            if line.startswith("END PINS"):
                break
    if die is None or not text:
        raise ViewError(f"{path}: no DIEAREA or PINS section")
    for entry in "".join(text[1:-1]).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry).group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if place is None:
                raise ViewError(f"{path}: pin {name} is not placed")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise ViewError(f"{path}: pin {name} has orientation {orient}, which the check does not handle")
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
        pins[name] = (direction, use, sorted(shapes))
    return die, pins


# LEF abstract

def lef_macro(path, units):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if macro is None:
        raise ViewError(f"{path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if size is None:
        raise ViewError(f"{path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body).group(1)
        use = re.search(r"USE (\w+) ;", pin_body).group(1)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if found:
                shapes.append((layer, tuple(round(float(v) * units) for v in found.groups())))
        pins[pin] = (direction, use, sorted(shapes))
    obstructions = {}
    layer = None
    for line in (body.split("\n  OBS\n", 1)[1] if "\n  OBS\n" in body else "").splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            obstructions.setdefault(layer, [])
            continue
        found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if found:
            obstructions[layer].append(tuple(round(float(v) * units) for v in found.groups()))
        elif line.strip() not in ("", "END"):
            raise ViewError(f"{path}: obstruction line {line.strip()!r} not understood")
    return name, (round(float(size.group(1)) * units), round(float(size.group(2)) * units)), pins, obstructions


def check_lef(path, die, pins, technology, supply_layer, straps, faults):
    name, size, lef_pins, obstructions = lef_macro(path, 1000)
    if name != TOP:
        faults.append(f"LEF: macro {name}, not {TOP}")
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        faults.append(f"LEF: size {size} nm against the DEF's die {die_size} nm")
    outline = (0, 0) + size
    routing = list(technology)
    if supply_layer not in routing:
        raise ViewError(f"technology LEF: no routing layer {supply_layer}")
    check_supply_pins(lef_pins, obstructions.get(supply_layer, []), outline, technology[supply_layer],
                      supply_layer, straps, faults)
    for pin in sorted(set(pins) - set(lef_pins)):
        faults.append(f"LEF: pin {pin} of the DEF is missing")
    for pin in sorted(set(lef_pins) - set(pins)):
        faults.append(f"LEF: pin {pin} is not in the DEF")
    for pin in sorted(set(pins) & set(lef_pins)):
        if pins[pin][:2] != lef_pins[pin][:2]:
            faults.append(f"LEF: pin {pin} is {lef_pins[pin][:2]}, the DEF has {pins[pin][:2]}")
        if pins[pin][2] != lef_pins[pin][2]:
            faults.append(f"LEF: pin {pin} has other shapes than in the DEF")

    # Every routing layer below the supply layer blocked over the whole macro
    for layer in routing[:routing.index(supply_layer)]:
        left = subtract([outline], obstructions.get(layer, []))
        if left:
            faults.append(f"LEF: {layer} is not blocked over the whole macro, open at {left[0]} nm")
    return len(lef_pins), len(obstructions.get(supply_layer, []))


# Supply pins of the LEF against the DEF's straps

def technology_layers(path):
    """Routing layers of the technology LEF, bottom up: name -> spacing rule."""
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", read_text(path), re.S | re.M):
        if not re.search(r"TYPE ROUTING ;", body):
            continue
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([\d.\s]+)((?:WIDTH[\d.\s]+)+);", body)
        if table:
            lengths = [round(float(v) * 1000) for v in table.group(1).split()]
            rows = []
            for row in re.findall(r"WIDTH([\d.\s]+)", table.group(2)):
                values = [round(float(v) * 1000) for v in row.split()]
                if len(values) != len(lengths) + 1:
                    raise ViewError(f"{path}: layer {name} has a spacing row of {len(values) - 1} entries")
                rows.append((values[0], values[1:]))
            layers[name] = (lengths, rows)
        else:
            spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
            if spacing is None:
                raise ViewError(f"{path}: layer {name} has no spacing rule")
            layers[name] = ([0], [(0, [round(float(spacing.group(1)) * 1000)])])
    if not layers:
        raise ViewError(f"{path}: no routing layers")
    return layers


def spacing(rule, width, length):
    """Spacing (nm) of a shape of this width along a parallel run of this length."""
    lengths, rows = rule
    row = [values for threshold, values in rows if width > threshold or threshold == rows[0][0]][-1]
    column = [i for i, threshold in enumerate(lengths) if length > threshold or i == 0][-1]
    return row[column]


def def_straps(path, layer, origin):
    """Special wires of the supply nets on one layer, from the die's corner: net -> (use, [box])."""
    text = read_text(path)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section is None:
        raise ViewError(f"{path}: no SPECIALNETS section")
    straps = {}
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if name is None:
            raise ViewError(f"{path}: special net entry {entry.strip()[:60]!r} not understood")
        if use is None or use.group(1) not in ("POWER", "GROUND"):
            continue
        boxes = []
        for rect_layer, *corners in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if rect_layer == layer:
                x0, y0, x1, y1 = map(int, corners)
                boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if re.search(rf"\+ POLYGON {layer}\b", entry):
            raise ViewError(f"{path}: {name.group(1)} has a polygon on {layer}, which the check does not handle")
        for wire in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", entry)[1:]:
            head = re.match(r"\s*(\w+) (\d+)", wire)
            if head is None or head.group(1) != layer:
                continue
            # A via at a point adds no wire.
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: (\d+))? \)",
                                re.split(r"\+ (?:RECT|POLYGON)\b", wire)[0])
            half = int(head.group(2)) // 2
            previous = None
            for x, y, extension in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                extension = int(extension) if extension else 0
                if previous is not None:
                    (x0, y0), (x1, y1) = sorted([previous[:2], (x, y)])
                    if x0 == x1:
                        boxes.append((x0 - half, y0 - extension, x0 + half, y1 + extension))
                    elif y0 == y1:
                        boxes.append((x0 - extension, y0 - half, x1 + extension, y0 + half))
                    else:
                        raise ViewError(f"{path}: {name.group(1)} has a diagonal wire on {layer}")
                previous = (x, y, extension)
        if boxes:
            straps[name.group(1)] = (use.group(1), sorted((x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1])
                                                          for x0, y0, x1, y1 in boxes))
    if not straps:
        raise ViewError(f"{path}: no supply wires on {layer}")
    return straps


def subtract(boxes, holes):
    """Parts of the boxes outside every hole."""
    for left, bottom, right, top in holes:
        pieces = []
        for x0, y0, x1, y1 in boxes:
            if left >= x1 or right <= x0 or bottom >= y1 or top <= y0:
                pieces.append((x0, y0, x1, y1))
                continue
            if left > x0:
                pieces.append((x0, y0, left, y1))
            if right < x1:
                pieces.append((right, y0, x1, y1))
            if bottom > y0:
                pieces.append((max(x0, left), y0, min(x1, right), bottom))
            if top < y1:
                pieces.append((max(x0, left), top, min(x1, right), y1))
        boxes = pieces
    return boxes


def check_supply_pins(lef_pins, obstructions, outline, rule, layer, straps, faults):
    supplies = {name: pin for name, pin in lef_pins.items() if pin[1] in ("POWER", "GROUND")}
    for net, (use, boxes) in sorted(straps.items()):
        pin = supplies.get(net)
        if pin is None:
            faults.append(f"LEF: supply net {net} of the DEF has no pin")
            continue
        if pin[:2] != ("INOUT", use):
            faults.append(f"LEF: supply pin {net} is {pin[:2]}, not (INOUT, {use})")
        shapes = {box for shape_layer, box in pin[2] if shape_layer == layer}
        for box in boxes:
            if box not in shapes:
                owner = [other for other, other_pin in supplies.items() if (layer, box) in other_pin[2]]
                faults.append(f"LEF: strap {box} nm of {net} is " +
                              (f"a pin shape of {owner[0]}" if owner else "not a pin shape"))
        for shape_layer, box in pin[2]:
            if shape_layer != layer or box not in boxes:
                faults.append(f"LEF: supply pin {net} has a shape on {shape_layer} at {box} nm that is no strap of the DEF")
    for net in sorted(set(supplies) - set(straps)):
        faults.append(f"LEF: supply pin {net} has no strap in the DEF")

    # Obstructions clear of the pins by the layer's spacing, and the rest of
    # the layer blocked
    shapes = [box for pin in supplies.values() for shape_layer, box in pin[2] if shape_layer == layer]
    keepouts = []
    for x0, y0, x1, y1 in shapes:
        width, length = sorted((x1 - x0, y1 - y0))
        clearance = spacing(rule, width, length)
        keepouts.append((x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance))
        for ox0, oy0, ox1, oy1 in obstructions:
            across = max(ox0 - x1, x0 - ox1)
            along = max(oy0 - y1, y0 - oy1)
            if across < 0 and along < 0:
                faults.append(f"LEF: obstruction {(ox0, oy0, ox1, oy1)} nm on {layer} covers a supply pin at {(x0, y0, x1, y1)} nm")
                continue
            run = -along if across >= 0 else -across
            wider = max(width, min(ox1 - ox0, oy1 - oy0))
            gap = max(across, along) if min(across, along) < 0 else math.hypot(across, along)
            if gap < spacing(rule, wider, max(run, 0)):
                faults.append(f"LEF: obstruction {(ox0, oy0, ox1, oy1)} nm on {layer} is {gap} nm from a supply pin, "
                              f"the layer wants {spacing(rule, wider, max(run, 0))} nm")
    left = subtract(subtract([outline], obstructions), keepouts)
    if left:
        faults.append(f"LEF: {layer} is open away from the supply pins, at {left[0]} nm and {len(left) - 1} more")
    return len(shapes)


# Liberty

def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("root", "", {}, [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == ":":
            end = tokens.index(";", i)
            stack[-1][2][token] = " ".join(tokens[i + 2:end]).strip('"')
            i = end + 1
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            close = tokens.index(")", i)
            argument = " ".join(t for t in tokens[i + 2:close] if t != ",")
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, argument.strip('"'), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                i = close + 2
            else:
                stack[-1][2].setdefault(token, []).append(argument)
                i = close + 1
                if i < len(tokens) and tokens[i] == ";":
                    i += 1
        else:
            raise ViewError(f"unexpected token {token!r}")
    if len(stack) != 1:
        raise ViewError("unbalanced braces")
    return root


def liberty_pins(cell):
    pins = {}
    for group in cell[3]:
        if group[0] == "pin":
            pins[group[1]] = group
        elif group[0] == "bus":
            for member in group[3]:
                if member[0] == "pin":
                    attributes = dict(group[2])
                    attributes.update(member[2])
                    pins[member[1]] = (member[0], member[1], attributes, member[3])
    return pins


def late_clock_to_output(pin):
    """First entry of the late rise table of the pin's clock-to-output arc (ps)."""
    for timing in pin[3]:
        if timing[0] == "timing" and timing[2].get("timing_type") == "rising_edge" and "sdf_cond" not in timing[2]:
            for table in timing[3]:
                if table[0] == "cell_rise":
                    return float(table[2]["values"][0].strip('"').split(",")[0])
    return None


def check_liberty(corner, path, pins, clocks, no_hold, faults):
    root = liberty_groups(read_text(path))
    libraries = [g for g in root[3] if g[0] == "library"]
    cells = [g for lib in libraries for g in lib[3] if g[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != TOP:
        faults.append(f"Liberty {corner}: one cell {TOP} expected, found {[c[1] for c in cells]}")
        return None
    lib_pins = liberty_pins(cells[0])
    signals = {name: value for name, value in pins.items() if value[1] == "SIGNAL"}
    for name in sorted(set(signals) - set(lib_pins)):
        faults.append(f"Liberty {corner}: port {name} is missing")
    for name in sorted(set(lib_pins) - set(signals)):
        faults.append(f"Liberty {corner}: pin {name} is not a port of the DEF")
    for name in sorted(set(signals) & set(lib_pins)):
        pin = lib_pins[name]
        direction = pin[2].get("direction", "").upper()
        if direction != signals[name][0]:
            faults.append(f"Liberty {corner}: {name} is {direction or 'without direction'}, the DEF has {signals[name][0]}")
        kinds = {(t[2].get("timing_type"), t[2].get("related_pin")) for t in pin[3] if t[0] == "timing"}
        if name in clocks:
            if pin[2].get("clock") != "true":
                faults.append(f"Liberty {corner}: {name} is not a clock pin")
        elif direction == "INPUT":
            related = {r for kind, r in kinds if kind == "setup_rising"}
            if not related & set(clocks):
                faults.append(f"Liberty {corner}: input {name} has no setup arc")
            if name not in no_hold and not {r for kind, r in kinds if kind == "hold_rising"} & set(clocks):
                faults.append(f"Liberty {corner}: input {name} has no hold arc")
        elif direction == "OUTPUT":
            if not {r for kind, r in kinds if kind == "rising_edge"} & set(clocks):
                faults.append(f"Liberty {corner}: output {name} has no clock-to-output arc")
    if "cmd_data[0]" in lib_pins:
        return late_clock_to_output(lib_pins["cmd_data[0]"])
    return None


# Netlist, SPEF, SDC, GDS

def check_netlist(path, pins, faults):
    text = read_text(path)
    module = re.search(rf"^module {TOP}\s*\((.*?)\);", text, re.S | re.M)
    if module is None:
        faults.append(f"netlist: no module {TOP}")
        return
    ports = set(re.findall(r"[\w$]+", module.group(1)))
    buses = {re.sub(r"\[\d+\]$", "", name) for name, value in pins.items() if value[1] == "SIGNAL"}
    if ports != buses:
        faults.append(f"netlist: ports differ from the DEF's: {sorted(ports ^ buses)}")
    if re.search(r"\.(VDD|VSS)\s*\(", text):
        faults.append("netlist: cells have supply connections")


def check_spef(path, faults):
    with open(path) as handle:
        head = handle.read(4096)
    design = re.search(r'^\*DESIGN "?([^"\n]+)"?', head, re.M)
    if design is None or design.group(1) != TOP:
        faults.append(f"SPEF: design is not {TOP}")
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
    if nets == 0:
        faults.append("SPEF: no nets")
    return nets


def check_sdc(mode, path, pins, clocks, faults):
    text = read_text(path)
    held = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]", text, re.M))
    for clock in clocks:
        if not re.search(rf"create_clock -name {clock} .*\[get_ports {{{clock}}}\]", text):
            faults.append(f"SDC {mode}: no clock {clock} on its port")
    for name, (direction, use, _) in sorted(pins.items()):
        if use != "SIGNAL" or name in clocks or name in held:
            continue
        command = "set_input_delay" if direction == "INPUT" else "set_output_delay"
        lines = [line for line in text.splitlines()
                 if line.startswith(command) and f"[get_ports {{{name}}}]" in line]
        if not lines:
            faults.append(f"SDC {mode}: {name} has no {command}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", nargs=2, metavar=("SIGNED_OFF", "VIEW"), required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--supply-layer", required=True, help="layer of the supply straps and pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", metavar="CORNER=FILE", required=True,
                        help="slowest corner first, fastest last")
    parser.add_argument("--sdc", nargs="+", metavar="MODE=FILE", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--no-hold", nargs="*", default=[],
                        help="inputs that the constraints exempt from hold")
    args = parser.parse_args()

    faults = []
    try:
        die, pins = def_pins(args.def_file)
        straps = def_straps(args.def_file, args.supply_layer, die[:2])
        lef_count, pieces = check_lef(args.lef, die, pins, technology_layers(args.tech_lef), args.supply_layer,
                                      straps, faults)
        print(f"LEF: {lef_count} pins, {(die[2] - die[0]) / 1000} x {(die[3] - die[1]) / 1000} um")
        for net, (use, boxes) in sorted(straps.items()):
            print(f"LEF: {net} ({use}) against {len(boxes)} straps of the DEF on {args.supply_layer}")
        print(f"LEF: {args.supply_layer} obstruction in {pieces} pieces")
        if digest(args.gds[0]) != digest(args.gds[1]):
            faults.append("GDS: differs from the signed-off one")
        check_netlist(args.netlist, pins, faults)
        print(f"SPEF: {check_spef(args.spef, faults)} nets")
        delays = []
        for item in args.liberty:
            corner, path = item.split("=", 1)
            delay = check_liberty(corner, path, pins, args.clocks, set(args.no_hold), faults)
            if delay is None:
                faults.append(f"Liberty {corner}: no clock-to-output arc on cmd_data[0]")
            else:
                print(f"Liberty {corner}: cmd_data[0] clock-to-output {delay:.1f} ps")
                delays.append((corner, delay))
        for (slow, slow_delay), (fast, fast_delay) in zip(delays, delays[1:]):
            if not slow_delay > fast_delay:
                faults.append(f"Liberty: cmd_data[0] clock-to-output at {fast} ({fast_delay:.1f} ps) "
                              f"is not below {slow}'s ({slow_delay:.1f} ps)")
        for item in args.sdc:
            mode, path = item.split("=", 1)
            check_sdc(mode, path, pins, args.clocks, faults)
    except (ViewError, OSError, AttributeError, ValueError, IndexError) as error:
        faults.append(f"can't check: {error}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
