#!/usr/bin/env python3
"""Find the nets and pins of release 1.7's change list in release 1.6's final
netlist, and fail if eco/statsfix_changes.tsv names others.

statsfix_query.py FINAL.v CHANGES.tsv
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
BUFFERS = ("BUF", "INV", "HB")


def d_net(register):
    return cells[registers[register]][1]["D"]


def q_net(register):
    return cells[registers[register]][1]["QN"]


def inputs(name):
    return {pin: net for pin, net in cells[name][1].items() if pin not in OUTPUTS}


def output(name):
    return [net for pin, net in cells[name][1].items() if pin in OUTPUTS][0]


def source_registers(net, seen=None):
    """Registers in the fan-in cone of a net, through logic only."""
    seen = set() if seen is None else seen
    if net in seen or net not in drivers:
        return set()
    seen.add(net)
    name, pin = drivers[net]
    if cells[name][0].startswith(("SDF", "DFF")):
        return {re.sub(r"\$.*$", "", name)}
    found = set()
    for input_net in inputs(name).values():
        found |= source_registers(input_net, seen)
    return found


def fan_out_cells(net, seen=None):
    """Cells in the fan-out cone of a net, up to registers and macros."""
    seen = set() if seen is None else seen
    for name, pin in loads.get(net, []):
        master = cells[name][0]
        if name in seen:
            continue
        seen.add(name)
        if not master.startswith(("SDF", "DFF", "fakeram")):
            fan_out_cells(output(name), seen)
    return seen


def fail(message):
    sys.exit("statsfix_query: " + message)


found = {}

# Accumulator requests: the OR3 of the init sweep, the solver's request and
# the statistics request whose loads block the ring's take of both macros.
# Synthesis made more than one such OR3; the others steer the addresses and
# data of the pass and the solver, which the mend leaves alone.
candidates = {}
for net, (name, pin) in drivers.items():
    if not cells[name][0].startswith("OR3"):
        continue
    groups = sorted(tuple(sorted(source_registers(value))) for value in inputs(name).values())
    if (("u_init.sweep_q",) in groups and ("u_solver.acc_req_q",) in groups
            and any("u_stats.acc_done_q" in group for group in groups)):
        candidates[net] = [(load, pin) for load, pin in loads[net] if not cells[load][0].startswith(BUFFERS)
                           and "u_cmd.mem_target_q[0]" in source_registers(output(load))]
requests = sorted(net for net, takes in candidates.items() if takes)
if len(requests) != 1:
    fail("the ring's takes read the accumulator requests on %s of %s, not on one OR3" % (requests, sorted(candidates)))
request = requests[0]
takes = candidates[request]
found["requests"] = request

# Its other two terms are the states of the sweep and of the solver's request
def value_of(net):
    """The register and polarity behind buffers and inverters: True for its state."""
    state = True
    while net in drivers and cells[drivers[net][0]][0].startswith(BUFFERS):
        if cells[drivers[net][0]][0].startswith("INV"):
            state = not state
        net = inputs(drivers[net][0])["A"]
    name, pin = drivers.get(net, (None, None))
    if name is None or not cells[name][0].startswith(("SDF", "DFF")) or pin != "QN":
        return None
    return re.sub(r"\$.*$", "", name), not state


terms = sorted(filter(None, (value_of(net) for net in inputs(drivers[request][0]).values())))
if terms != [("u_init.sweep_q", True), ("u_solver.acc_req_q", True)]:
    fail("%s takes the sweep and the solver's request as %s" % (request, terms))

macro_of_take = {}
for name, pin in takes:
    reached = [cell for cell in fan_out_cells(output(name)) if cells[cell][0].startswith("fakeram")]
    macros = sorted(set(cell.split(".")[0] for cell in reached))
    macro_of_take[name] = macros
if sorted(sum(macro_of_take.values(), [])) != ["u_acc_hi", "u_acc_lo"] or len(takes) != 2:
    fail("the ring's takes %s reach %s, not u_acc_lo and u_acc_hi one each" % (takes, macro_of_take))
found["take_pins"] = sorted("%s/%s" % take for take in takes)

# Start: the input of running_q's next state that reads adapt_enable
running_next = drivers[d_net("u_stats.running_q")][0]
starts = [net for net in inputs(running_next).values()
          if {"u_cmd.adapt_enable_q", "u_stats.batch_full_q", "u_stats.batch_check_q"} <= source_registers(net)]
if len(set(starts)) != 1:
    fail("running_q's next state reads start on %s" % sorted(set(starts)))
found["start"] = starts[0]

# stop_q's next state reads the same start
stop_cone = set()
frontier = [d_net("u_stats.stop_q")]
while frontier:
    net = frontier.pop()
    if net not in drivers or drivers[net][0] in stop_cone or cells[drivers[net][0]][0].startswith(("SDF", "DFF")):
        continue
    stop_cone.add(drivers[net][0])
    frontier.extend(inputs(drivers[net][0]).values())
if not any(found["start"] in inputs(name).values() for name in stop_cone):
    fail("stop_q's next state does not read start %s" % found["start"])

# The reset input of running_q's next state
resets = [pin for pin, net in inputs(running_next).items()
          if source_registers(net) == {"u_core_reset_sync.sync_second_q"}]
if len(resets) != 1:
    fail("running_q's next state %s reads the reset on %s" % (running_next, resets))
found["running_reset_pin"] = "%s/%s" % (running_next, resets[0])

for key, value in found.items():
    print("statsfix_query: %s %s" % (key, value))

# The change list must name exactly these
changes = [line.rstrip("\n").split("\t") for line in open(sys.argv[2]) if line.strip() and not line.startswith("#")]
by_name = {fields[0]: fields for fields in changes}
expected = {
    "ring_others_low": ("A=value:u_init.sweep_q", "B=value:u_solver.acc_req_q"),
    "ring_waits": ("A=spare:ring_others_low", "B=inverse:u_stats.running_q"),
    "stopped_overrun": ("A1=net:%s" % found["start"], "A2=d:u_stats.stop_q", "B=d:u_stats.overrun_q"),
    "stopped_or_reset": ("A1=net:%s" % found["start"], "A2=d:u_stats.stop_q",
                         "B=inverse:u_core_reset_sync.sync_second_q"),
    "stopped_idle": ("A=spare:stopped_or_reset",),
}
takes_over = {
    "ring_others_low": "-",
    "ring_waits": "pin:%s" % "+".join(found["take_pins"]),
    "stopped_overrun": "d:u_stats.overrun_q",
    "stopped_or_reset": "-",
    "stopped_idle": "pin:%s" % found["running_reset_pin"],
}
status = 0
if sorted(by_name) != sorted(expected):
    print("statsfix_query: the change list has %s, not %s" % (sorted(by_name), sorted(expected)))
    status = 1
for name, items in expected.items():
    listed = by_name[name][3].split(",") if name in by_name else []
    if sorted(listed) != sorted(items):
        print("statsfix_query: %s reads %s, the netlist gives %s" % (name, ",".join(listed), ",".join(items)))
        status = 1
for name, pins in takes_over.items():
    listed = by_name[name][4] if name in by_name else ""
    if sorted(listed.split("+")) != sorted(pins.split("+")):
        print("statsfix_query: %s takes over %s, the netlist gives %s" % (name, listed, pins))
        status = 1
print("statsfix_query: %s" % ("the change list names these nets and pins" if status == 0 else "FAIL"))
sys.exit(status)
