#!/usr/bin/env python3
"""Find the nets and pins of release 1.6's change list in release 1.5's final
netlist, and fail if eco/swaphold_changes.tsv names others.

swaphold_query.py FINAL.v CHANGES.tsv
"""

import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_netlist(path):
    body = open(path).read().split(");", 1)[1]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, connections)
    drivers = {}
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


cells, drivers, loads = read_netlist(sys.argv[1])
registers = {re.sub(r"\$.*$", "", name): name for name, (master, _) in cells.items() if master.startswith(("SDF", "DFF"))}


def d_net(register):
    return cells[registers[register]][1]["D"]


def source_registers(net, seen=None):
    """Registers in the fan-in cone of a net, through logic only."""
    seen = set() if seen is None else seen
    if net in seen or net not in drivers:
        return set()
    seen.add(net)
    name, pin = drivers[net]
    master, connections = cells[name]
    if master.startswith(("SDF", "DFF")):
        return {re.sub(r"\$.*$", "", name)}
    found = set()
    for input_pin, input_net in connections.items():
        if input_pin not in OUTPUTS:
            found |= source_registers(input_net, seen)
    return found


def cone_cells(net, seen=None):
    seen = set() if seen is None else seen
    if net not in drivers:
        return seen
    name, _ = drivers[net]
    master, connections = cells[name]
    if name in seen or master.startswith(("SDF", "DFF")):
        return seen
    seen.add(name)
    for pin, input_net in connections.items():
        if pin not in OUTPUTS:
            cone_cells(input_net, seen)
    return seen


found = {}

# Frame start and its complement where they enter the swap's next state
frame_sources = {"u_input.res_frame_start_q", "u_input.res_valid_q", "u_init.init_busy_q"}
swap_cone = cone_cells(d_net("u_taps_control.active_set_q")) | cone_cells(d_net("u_taps_control.swap_armed_q"))
frame_pins = []
for name in sorted(swap_cone):
    master, connections = cells[name]
    for pin, net in sorted(connections.items()):
        if pin in OUTPUTS or net not in drivers:
            continue
        output = [value for output_pin, value in connections.items() if output_pin in OUTPUTS][0]
        if source_registers(net) == frame_sources and source_registers(output) != frame_sources:
            frame_pins.append((name, pin, net))
frame_nets = sorted(set(net for _, _, net in frame_pins))
if len(frame_nets) != 2:
    sys.exit("swaphold_query: the swap reads the frame start on %s, not on two nets" % frame_nets)
# The true frame start drives the inverter's output side: its driver reads the other net
true_net = [net for net in frame_nets if drivers[net][0] in [name for name, _ in loads.get(
    [other for other in frame_nets if other != net][0], [])]]
if len(true_net) != 1:
    sys.exit("swaphold_query: cannot tell the frame start from its complement in %s" % frame_nets)
found["frame_start"] = true_net[0]
found["frame_start_pins"] = sorted("%s/%s" % (name, pin) for name, pin, net in frame_pins if net == true_net[0])
found["frame_start_low_pins"] = sorted("%s/%s" % (name, pin) for name, pin, net in frame_pins if net != true_net[0])

# The CONTROL write select: the nets shared by the next state of adapt_enable and clamp_enable
adapt = cells[drivers[d_net("u_cmd.adapt_enable_q")][0]][1]
clamp = cells[drivers[d_net("u_cmd.clamp_enable_q")][0]][1]
shared = sorted(set(net for pin, net in adapt.items() if pin not in OUTPUTS)
                & set(net for pin, net in clamp.items() if pin not in OUTPUTS))
if len(shared) != 2:
    sys.exit("swaphold_query: adapt_enable and clamp_enable share %s, not two select nets" % shared)
# The one that sits beside adapt_enable's own state keeps it; the other writes
own_group = [pin[0] for pin, net in adapt.items()
             if pin not in OUTPUTS and source_registers(net) == {"u_cmd.adapt_enable_q"}]
keep = [net for pin, net in adapt.items() if net in shared and pin[0] in own_group]
if len(own_group) != 1 or len(keep) != 1:
    sys.exit("swaphold_query: cannot tell the write select from the keep select in %s" % shared)
found["write_select"] = [net for net in shared if net != keep[0]] + keep

# Read-back: the index-0x00 term of bit 1 (clamp_enable) and the AND5 input of bit 2
# that holds BATCH_LENGTH[2]
clamp_q = cells[registers["u_cmd.clamp_enable_q"]][1]["QN"]
bit1_cone = cone_cells(d_net("u_cmd.result_q[1]"))
index_terms = set()
for name in bit1_cone:
    master, connections = cells[name]
    if clamp_q in connections.values():
        group = [pin for pin, net in connections.items() if net == clamp_q][0][0]
        index_terms |= set(net for pin, net in connections.items() if pin[0] == group and net != clamp_q)
if len(index_terms) != 1:
    sys.exit("swaphold_query: clamp_enable's read term has index nets %s" % sorted(index_terms))
found["index_not_zero"] = index_terms.pop()
length_terms = []
for name in cone_cells(d_net("u_cmd.result_q[2]")):
    master, connections = cells[name]
    if not master.startswith("AND5"):
        continue
    for pin, net in connections.items():
        if pin not in OUTPUTS and "u_cmd.batch_length_q[2]" in source_registers(net):
            length_terms.append("%s/%s %s" % (name, pin, net))
if len(length_terms) != 1:
    sys.exit("swaphold_query: BATCH_LENGTH[2] enters bit 2's AND5 at %s" % length_terms)
found["length_term"] = length_terms[0]

for key, value in found.items():
    print("swaphold_query: %s %s" % (key, value))

# The change list must name exactly these
changes = [line.rstrip("\n").split("\t") for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")]
by_name = {fields[0]: fields for fields in changes}
length_pin, length_net = found["length_term"].split()
expected = {
    "hold_keep": ("A1=net:%s" % found["write_select"][0], "B1=net:%s" % found["write_select"][1]),
    "hold_read": ("A2=net:%s" % found["index_not_zero"], "B=net:%s" % length_net),
    "frame_held_low": ("A=net:%s" % found["frame_start"],),
}
takes = {
    "hold_read": "pin:%s" % length_pin,
    "frame_held_low": "pin:%s" % "+".join(found["frame_start_low_pins"]),
    "frame_taken": "pin:%s" % "+".join(found["frame_start_pins"]),
}
status = 0
for name, inputs in expected.items():
    listed = by_name[name][3].split(",") if name in by_name else []
    for item in inputs:
        if item not in listed:
            print("swaphold_query: %s does not read %s" % (name, item))
            status = 1
for name, pins in takes.items():
    listed = by_name[name][4] if name in by_name else ""
    if sorted(listed.split("+")) != sorted(pins.split("+")):
        print("swaphold_query: %s takes over %s, the netlist gives %s" % (name, listed, pins))
        status = 1
print("swaphold_query: %s" % ("the change list names these nets and pins" if status == 0 else "FAIL"))
sys.exit(status)
