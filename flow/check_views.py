"""Hand-off views against the final DEF"""

import argparse
import collections
import gzip
import hashlib
import itertools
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
                continue
            found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if found:
                shapes.append((layer, tuple(round(float(v) * units) for v in found.groups())))
            elif not re.match(r"\s*(DIRECTION \w+ ;|USE \w+ ;|PORT|END)\s*$", line):
                raise ViewError(f"{path}: line {line.strip()!r} of pin {pin} not understood")
        pins[pin] = (direction, use, sorted(shapes))
    statements = len(re.findall(r"^\s*PIN ", body, re.M))
    if statements != len(pins):
        raise ViewError(f"{path}: {statements} PIN statements, but {len(pins)} pins read")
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


# LEF against the reference part's

def lef_header(path):
    """Statements of the macro ahead of its first pin, other than SIZE."""
    macro = re.search(r"^MACRO \S+\n(.*?)^  PIN ", read_text(path), re.S | re.M)
    if macro is None:
        raise ViewError(f"{path}: no MACRO with pins")
    return [" ".join(line.split()) for line in macro.group(1).splitlines()
            if line.strip() and not line.strip().startswith("SIZE ")]


def microns(values, scale):
    return "(" + ", ".join(str(value / scale) for value in values) + ")"


def compare_lef(path, reference, faults):
    # Compare in picometres, finer than any LEF database unit, so that no
    # difference is rounded away.
    scale = 1000000
    before = len(faults)
    name, size, pins, _ = lef_macro(path, scale)
    reference_name, reference_size, reference_pins, _ = lef_macro(reference, scale)
    if name != reference_name:
        faults.append(f"LEF: macro {name}, the reference LEF has {reference_name}")
    if lef_header(path) != lef_header(reference):
        faults.append(f"LEF: statements ahead of the pins {lef_header(path)}, "
                      f"the reference LEF has {lef_header(reference)}")
    if size != reference_size:
        faults.append(f"LEF: size {microns(size, scale)} um, the reference LEF has {microns(reference_size, scale)} um")

    for pin in [pin for pin in reference_pins if pin not in pins]:
        faults.append(f"LEF: pin {pin} of the reference LEF is missing")
    for pin in [pin for pin in pins if pin not in reference_pins]:
        faults.append(f"LEF: pin {pin} is not in the reference LEF")
    order = [pin for pin in pins if pin in reference_pins]
    reference_order = [pin for pin in reference_pins if pin in pins]
    if order != reference_order:
        position = next(i for i, (a, b) in enumerate(zip(order, reference_order)) if a != b)
        faults.append(f"LEF: pin order differs from the reference LEF's at position {position}, "
                      f"{order[position]} where the reference has {reference_order[position]}")

    for pin in reference_order:
        if pins[pin][:2] != reference_pins[pin][:2]:
            faults.append(f"LEF: pin {pin} is {pins[pin][:2]}, the reference LEF has {reference_pins[pin][:2]}")
        if pins[pin][2] != reference_pins[pin][2]:
            extra = collections.Counter(pins[pin][2]) - collections.Counter(reference_pins[pin][2])
            missing = collections.Counter(reference_pins[pin][2]) - collections.Counter(pins[pin][2])
            layer, box = next(iter(extra or missing))
            faults.append(f"LEF: pin {pin} differs from the reference LEF in its shapes ({sum(extra.values())} added, "
                          f"{sum(missing.values())} missing), such as {layer} {microns(box, scale)} um "
                          f"{'added' if extra else 'missing'}")

    if len(faults) > before:
        return f"LEF: does not match {reference}, as the FAIL lines say"
    supplies = [f"{pin} with {len(reference_pins[pin][2])} shapes" for pin in reference_order
                if reference_pins[pin][1] in ("POWER", "GROUND")]
    return (f"LEF: matches {reference} in macro, size {size[0] / scale} x {size[1] / scale} um, "
            f"and {len(pins)} pins in order with their directions, uses and shapes "
            f"(supply pins {', '.join(supplies) or 'none'}), obstructions not compared")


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


# Scan chains of the netlist against their description

def boolean(expression):
    """Liberty function as a predicate of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ViewError(f"Liberty function {expression!r} not understood")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return lambda env: any(term(env) for term in terms)

    def exclusive():
        first = product()
        while peek() == "^":
            take()
            second, previous = product(), first
            first = lambda env, a=previous, b=second: a(env) != b(env)
        return first

    def product():
        factors = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(unary())
        return lambda env: all(factor(env) for factor in factors)

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda env: not inner(env)
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ViewError(f"Liberty function {expression!r}: unbalanced brackets")
        elif token in ("0", "1"):
            inner = lambda env, value=token == "1": value
        elif re.match(r"[A-Za-z_]", token):
            inner = lambda env, name=token: env[name]
        else:
            raise ViewError(f"Liberty function {expression!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            inner = lambda env, a=inner: not a(env)
        return inner

    result = either()
    if position != len(tokens):
        raise ViewError(f"Liberty function {expression!r} not understood")
    return result


def liberty_cells(paths):
    """Cells of the kit's Liberty files: name -> {pins, functions, flop, clock gate}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.readlines()
        except OSError as error:
            raise ViewError(f"{path}: {error.strerror or error}")
        depth = 0
        cell = pin = None
        for line in lines:
            code = re.sub(r'"[^"]*"', '""', line)
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found and depth == 1:
                cell = cells.setdefault(found.group(1), {"inputs": set(), "outputs": {}, "clocks": set()})
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found and cell is not None and depth == 2:
                pin = found.group(1)
            found = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
            if found and cell is not None and depth == 2:
                cell["ff"] = found.groups()
            found = re.match(r'\s*(direction|function|next_state|clocked_on|clock)\s*:\s*"?([^";]*)"?\s*;', line)
            if found and cell is not None and depth == 3:
                key, value = found.groups()
                if key == "direction" and pin is not None:
                    if value == "input":
                        cell["inputs"].add(pin)
                    elif value == "output":
                        cell["outputs"].setdefault(pin, None)
                elif key == "function" and pin is not None and pin in cell["outputs"]:
                    cell["outputs"][pin] = value
                elif key == "clock" and value == "true" and pin is not None:
                    cell["clocks"].add(pin)
                elif key in ("next_state", "clocked_on") and "ff" in cell:
                    cell[key] = value
            if "clock_gating_integrated_cell" in line and cell is not None:
                cell["clock_gate"] = True
            depth += code.count("{") - code.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
        if depth != 0:
            raise ViewError(f"{path}: unbalanced braces")
    if not cells:
        raise ViewError("no Liberty cells read")
    for cell in cells.values():
        # Buffers and inverters: one input, one output that follows it
        if len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1 and not cell.get("ff"):
            (source,), ((output, function),) = cell["inputs"], cell["outputs"].items()
            if function:
                logic = boolean(function)
                values = [logic({source: value}) for value in (False, True)]
                if values in ([False, True], [True, False]):
                    cell["passes"] = (source, output, values[0])
    return cells


def scan_stage(cell, name):
    """Clock edge, enable level and inversion of a scan flop, from its Liberty."""
    if "ff" not in cell or "next_state" not in cell or "clocked_on" not in cell:
        raise ViewError(f"{name}: no flop in its Liberty")
    if not {"SI", "SE", "D"} <= cell["inputs"]:
        raise ViewError(f"{name}: no D, SI and SE pins in its Liberty")
    state, state_inverted = cell["ff"]
    outputs = [(pin, function) for pin, function in cell["outputs"].items() if function]
    if len(outputs) != 1:
        raise ViewError(f"{name}: {len(outputs)} outputs with a function")
    output, function = outputs[0]
    next_state = boolean(cell["next_state"])
    output_logic = boolean(function)
    others = sorted(cell["inputs"] - {"SI", "SE", "D"} - cell["clocks"])
    for level in (True, False):
        inversions = set()
        for d, si, *rest in itertools.product((False, True), repeat=2 + len(others)):
            env = {"D": d, "SI": si, "SE": level, **dict(zip(others, rest))}
            after = next_state(env)
            value = output_logic({state: after, state_inverted: not after})
            inversions.add(value != si)
        if len(inversions) == 1:
            clock = re.findall(r"[A-Za-z_]\w*", cell["clocked_on"])
            if len(clock) != 1:
                raise ViewError(f"{name}: clocked on {cell['clocked_on']!r}, not on one pin")
            edge = "rise" if boolean(cell["clocked_on"])({clock[0]: True}) else "fall"
            return output, edge, ("high" if level else "low"), int(inversions.pop())
    raise ViewError(f"{name}: neither level of SE shifts SI to {output}")


def verilog_netlist(path):
    """Ports and instances of the top module: ({port: direction}, {instance: (cell, {pin: net})}, aliases)."""
    text = read_text(path)
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        raise ViewError(f"{path}: no module {TOP}")
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|[()\[\]:;,.{}=]|\S", module.group(1))
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise ViewError(f"{path}: the module ends inside a statement")

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def net_name(parts):
        if len(parts) == 1:
            return identifier(parts[0])
        if len(parts) == 4 and parts[1] == "[" and parts[3] == "]" and parts[2].isdigit():
            return f"{identifier(parts[0])}[{parts[2]}]"
        raise ViewError(f"{path}: net {' '.join(parts)[:80]} not understood")

    ports, instances, aliases = {}, {}, {}
    for statement in statements[1:]:
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            names = statement[1:]
            if names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            if keyword == "wire":
                continue
            for name in (identifier(token) for token in names if token != ","):
                if width is None:
                    ports[name] = keyword
                else:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = keyword
        elif keyword == "assign":
            equals = statement.index("=")
            aliases[net_name(statement[1:equals])] = net_name(statement[equals + 1:])
        else:
            cell, name = statement[0], identifier(statement[1])
            body = statement[2:]
            if body[0] != "(" or body[-1] != ")":
                raise ViewError(f"{path}: instance {name} not understood")
            connections = {}
            items = body[1:-1]
            i = 0
            while i < len(items):
                if items[i] == ",":
                    i += 1
                    continue
                if items[i] != "." or items[i + 2] != "(":
                    raise ViewError(f"{path}: connection of {name} not understood")
                pin = items[i + 1]
                close = items.index(")", i + 3)
                if close > i + 3 and items[i + 3] == "{":
                    if items[close - 1] != "}":
                        raise ViewError(f"{path}: connection {pin} of {name} not understood")
                    bits, part = [], []
                    for token in items[i + 4:close - 1] + [","]:
                        if token == ",":
                            bits.append(net_name(part))
                            part = []
                        else:
                            part.append(token)
                    connections[pin] = tuple(bits)
                elif close > i + 3:
                    connections[pin] = net_name(items[i + 3:close])
                i = close + 1
            instances[name] = (cell, connections)
    return ports, instances, aliases


def netlist_chains(path, cells, scan_ports):
    """Chains of the netlist, traced from each bit of the scan input bus."""
    ports, instances, aliases = verilog_netlist(path)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads, drivers = {}, {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[resolve(port)] = ("port", port)
        else:
            loads.setdefault(resolve(port), []).append(("port", port))
    for name, (cell_name, connections) in instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in connections.items():
            if isinstance(net, tuple):
                raise ViewError(f"netlist: {name} ({cell_name}) has a bus on {pin}")
            net = resolve(net)
            if pin in cell["inputs"]:
                loads.setdefault(net, []).append((name, pin))
            elif pin in cell["outputs"]:
                drivers[net] = (name, pin)

    stages = {}
    for name, (cell_name, connections) in instances.items():
        if "SI" in connections:
            if cell_name not in cells:
                raise ViewError(f"netlist: scan flop {name} is a {cell_name}, which the Liberty files lack")
            stages[name] = scan_stage(cells[cell_name], cell_name)

    def bus(name):
        return re.sub(r"\[\d+\]$", "", name)

    def scan_loads(net):
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            net, parity = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "port":
                    if bus(pin) == scan_ports[1]:
                        found.append(("port", pin, parity))
                    continue
                cell_name, connections = instances[instance]
                passes = cells[cell_name].get("passes")
                if passes:
                    queue.append((resolve(connections.get(passes[1])) if passes[1] in connections else None,
                                  parity + passes[2]))
                elif pin == "SI":
                    found.append(("flop", instance, parity))
        return found

    def source(instance, pin):
        """Port and inversions behind an input pin."""
        net, parity = resolve(instances[instance][1].get(pin)), 0
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                return driver[1], parity
            cell_name, connections = instances[driver[0]]
            cell = cells[cell_name]
            if cell.get("passes"):
                parity += cell["passes"][2]
                net = resolve(connections.get(cell["passes"][0]))
            elif cell.get("clock_gate") and len(cell["clocks"]) == 1:
                net = resolve(connections.get(next(iter(cell["clocks"]))))
            else:
                break
        raise ViewError(f"netlist: no port behind {instance}/{pin}")

    chains, chained, enables = [], set(), set()
    for port in sorted((p for p, d in ports.items() if d == "input" and bus(p) == scan_ports[0]), key=port_key):
        step, flops, inversions, clocks = scan_loads(resolve(port)), [], 0, set()
        while True:
            if len(step) != 1:
                raise ViewError(f"netlist: chain from {port} reaches {len(step)} scan inputs or outputs after {len(flops)} flops")
            kind, item, parity = step[0]
            inversions += parity
            if kind == "port":
                break
            if item in chained:
                raise ViewError(f"netlist: chain from {port} meets {item} a second time")
            chained.add(item)
            flops.append(item)
            output, edge, level, inverts = stages[item]
            inversions += inverts
            clock, clock_parity = source(item, "CLK")
            clocks.add((clock, edge if clock_parity % 2 == 0 else {"rise": "fall", "fall": "rise"}[edge]))
            enable, enable_parity = source(item, "SE")
            enables.add((enable, level if enable_parity % 2 == 0 else {"high": "low", "low": "high"}[level]))
            step = scan_loads(resolve(instances[item][1].get(output)))
        if len(clocks) != 1:
            raise ViewError(f"netlist: chain from {port} has flops on clocks {sorted(clocks)}")
        chains.append({"scan_in": port, "scan_out": item, "clock": clocks.pop(), "flops": flops,
                       "cells": [instances[flop][0] for flop in flops], "inversions": inversions})
    unchained = sorted(set(stages) - chained)
    return chains, unchained, enables


def port_key(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def scan_description(path):
    enable, chains = None, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "enable" and len(fields) == 3 and enable is None:
                enable = (fields[1], fields[2])
            elif fields[0] == "chain" and len(fields) == 9 and fields[1] not in chains:
                chains[fields[1]] = {"scan_in": fields[2], "scan_out": fields[3], "clock": (fields[4], fields[5]),
                                     "length": int(fields[6]), "inversions": int(fields[7]),
                                     "polarity": fields[8], "order": []}
            elif fields[0] == "flop" and len(fields) == 5 and fields[1] in chains \
                    and int(fields[2]) == len(chains[fields[1]]["order"]):
                chains[fields[1]]["order"].append((fields[3], fields[4]))
            else:
                raise ViewError(f"{path}, line {number}: not understood: {line[:80]!r}")
    if enable is None or not chains:
        raise ViewError(f"{path}: no enable or no chains")
    return enable, chains


def check_scan(path, netlist, cells, scan_ports, faults):
    enable, described = scan_description(path)
    chains, unchained, enables = netlist_chains(netlist, cells, scan_ports)
    if enables != {enable}:
        faults.append(f"scan: the description gives enable {enable}, the netlist has {sorted(enables)}")
    for flop in unchained[:5]:
        faults.append(f"scan: netlist flop {flop} is on no chain")
    by_input = {chain["scan_in"]: chain for chain in chains}
    for index, entry in described.items():
        chain = by_input.pop(entry["scan_in"], None)
        label = f"scan chain {index} ({entry['scan_in']})"
        if chain is None:
            faults.append(f"{label}: no such chain in the netlist")
            continue
        if entry["length"] != len(entry["order"]):
            faults.append(f"{label}: length {entry['length']}, but {len(entry['order'])} flops listed")
        if entry["polarity"] != ("inverting" if entry["inversions"] % 2 else "non-inverting"):
            faults.append(f"{label}: polarity {entry['polarity']} against {entry['inversions']} inversions")
        for key, netlist_value in (("scan_out", chain["scan_out"]), ("clock", chain["clock"]),
                                   ("length", len(chain["flops"])), ("inversions", chain["inversions"])):
            if entry[key] != netlist_value:
                faults.append(f"{label}: {key} {entry[key]} in the description, {netlist_value} in the netlist")
        order = list(zip(chain["flops"], chain["cells"]))
        if entry["order"] != order:
            first = next((i for i, (a, b) in enumerate(zip(entry["order"], order)) if a != b),
                         min(len(order), len(entry["order"])))
            faults.append(f"{label}: flop order differs from the netlist's from position {first}")
    for port in sorted(by_input, key=port_key):
        faults.append(f"scan: the netlist's chain from {port} is not described")
    return chains, enable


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
    parser.add_argument("--reference-lef", help="LEF of a part that the checked one replaces in its slot")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--supply-layer", required=True, help="layer of the supply straps and pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan", required=True, help="scan chain description")
    parser.add_argument("--scan-ports", nargs=2, metavar=("INPUT_BUS", "OUTPUT_BUS"), required=True)
    parser.add_argument("--cell-liberty", nargs="+", required=True,
                        help="the kit's Liberty files of the buffers, inverters and flops")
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
        if args.reference_lef:
            print(compare_lef(args.lef, args.reference_lef, faults))
        chains, enable = check_scan(args.scan, args.netlist, liberty_cells(args.cell_liberty), args.scan_ports, faults)
        print(f"scan: enable {enable[0]}, active {enable[1]}")
        for chain in chains:
            print(f"scan: {chain['scan_in']} to {chain['scan_out']}, {' '.join(chain['clock'])}, "
                  f"{len(chain['flops'])} flops, {chain['inversions']} inversions in the netlist")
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
    except (ViewError, OSError, AttributeError, ValueError, IndexError, KeyError, TypeError) as error:
        faults.append(f"can't check: {error}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
