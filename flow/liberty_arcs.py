#!/usr/bin/env python3
"""Main arcs of the block's timing models, read at the same point in each.

liberty_arcs.py MODEL.lib [MODEL.lib ...]

Clock rows are the rising edge at zero slew. Output arcs are read at zero
clock slew and 3 fF above the table's first load, interpolated between its
loads. Setup and hold are read at zero slew on both pins. Each figure is the
larger of rise and fall, and a row that names a bus gives its worst bit."""

import re
import sys

OUTPUT_LOAD_FF = 3.0


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def read(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        indices = {int(number): numbers(values) for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[name] = indices
    pins = {}
    for pin, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        arcs = []
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            related = re.search(r'related_pin : "([^"]+)"', timing)
            kind = re.search(r"timing_type : (\w+)", timing)
            tables = {}
            for table, template, values in re.findall(r"(\w+)\((\w+)\) \{\s*values\((.*?)\);", timing, re.S):
                tables[table] = (templates.get(template, {}), numbers(values))
            arcs.append((kind.group(1) if kind else "combinational", related.group(1) if related else "", tables))
        pins[pin] = arcs
    return pins


def at_start(table):
    return table[1][0]


def output_delay(table):
    indices, values = table
    loads = indices.get(2)
    if not loads:
        return values[0]
    load = loads[0] + OUTPUT_LOAD_FF
    above = next(i for i, value in enumerate(loads) if value >= load)
    low, high = loads[above - 1], loads[above]
    fraction = (load - low) / (high - low)
    return values[above - 1] + fraction * (values[above] - values[above - 1])


def arc(pins, pin, kinds, tables, read_table):
    found = []
    for kind, related, arc_tables in pins.get(pin, []):
        if kind in kinds:
            found += [read_table(arc_tables[name]) for name in tables if name in arc_tables]
    if not found:
        sys.exit("liberty_arcs: no %s arc on %s" % ("/".join(kinds), pin))
    return max(found)


def worst(pins, pattern, kinds, tables, read_table):
    bits = [pin for pin in pins if re.fullmatch(pattern, pin)]
    if not bits:
        sys.exit("liberty_arcs: no pin matches %s" % pattern)
    value, pin = max((arc(pins, pin, kinds, tables, read_table), pin) for pin in bits)
    return "%.1f (%s)" % (value, pin)


def rows(pins):
    delays = ("cell_rise", "cell_fall")
    checks = ("rise_constraint", "fall_constraint")
    clock = lambda kind: "%.1f" % arc(pins, "clk", (kind,), ("cell_rise",), at_start)
    return [
        ("clk insertion, late", clock("max_clock_tree_path")),
        ("clk insertion, early", clock("min_clock_tree_path")),
        ("clk minimum period", "%.1f" % arc(pins, "clk", ("minimum_period",), ("rise_constraint",), at_start)),
        ("cmd_data[0] clock-to-output", "%.1f" % arc(pins, "cmd_data[0]", ("rising_edge",), delays, output_delay)),
        ("cmd_data clock-to-output, worst bit", worst(pins, r"cmd_data\[\d+\]", ("rising_edge",), delays, output_delay)),
        ("res_data setup, worst bit", worst(pins, r"res_data\[\d+\]", ("setup_rising",), checks, at_start)),
        ("res_data hold, worst bit", worst(pins, r"res_data\[\d+\]", ("hold_rising",), checks, at_start)),
        ("scan_out[0] to [6] clock-to-output, worst", worst(pins, r"scan_out\[[0-6]\]", ("rising_edge",), delays, output_delay)),
        ("scan_out[7] clock-to-output", "%.1f" % arc(pins, "scan_out[7]", ("rising_edge",), delays, output_delay)),
    ]


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    models = [rows(read(path)) for path in sys.argv[1:]]
    print("\t".join(["arc"] + sys.argv[1:]))
    for index, (name, _) in enumerate(models[0]):
        print("\t".join([name] + [model[index][1] for model in models]))


if __name__ == "__main__":
    main()
