"""Registers and fan-in cones that a functional change adds to a routed netlist"""

import collections
import random
import re
import sys

released_path, changed_path, routed_path, out_path, liberty_path = sys.argv[1:6]
lef_paths = sys.argv[6:]

# Read the pin directions of the cells and macros
directions = collections.defaultdict(dict)
for path in lef_paths:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


# Read a flat netlist into cells and drivers
def read_netlist(path):
    text = open(path).read()
    ports = {}
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
        ports[names] = kind
    cells = {}
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body, re.S):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            raise SystemExit(f"cones: no LEF pin directions for {master}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
    return ports, cells, drivers


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_gate(master):
    return master.startswith("sg13g2_") and not is_register(master) and "lgcp" not in master


def base_name(name):
    return name.split("$")[0]


# Read the logic functions of the cells
functions = collections.defaultdict(dict)
cell = None
liberty = open(liberty_path).read()
for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)|^\s*pin\s*\(\s*"?(\w+)"?\s*\)|^\s*function\s*:\s*"([^"]*)"', liberty, re.M):
    if match.group(1):
        cell = match.group(1)
    elif match.group(2):
        pin = match.group(2)
    elif cell:
        functions[cell][pin] = match.group(3).replace("!", "~").replace("*", "&").replace("+", "|")

# Simulate the logic behind a net on random values of the registers, macros and ports
# Two nets with equal values on 4,096 random vectors are taken as the same function. The vectors come in eight
# groups, each with its own chance of a 1 (1/2 down to 1/256 and up to 255/256), so that a wide AND or OR, such
# as a busy flag, is seen both ways. The equivalence check of the sign-off proves the result.
GROUP = 512
BIASES = [(0, 1), (1, 0), (2, 0), (0, 2), (4, 0), (0, 4), (8, 0), (0, 8)]
WIDTH = GROUP * len(BIASES)
MASK = (1 << WIDTH) - 1


def leaf_value(key):
    source = random.Random(repr(key))
    value = 0
    for index, (ands, ors) in enumerate(BIASES):
        group = source.getrandbits(GROUP)
        for _ in range(ands):
            group &= source.getrandbits(GROUP)
        for _ in range(ors):
            group |= source.getrandbits(GROUP)
        value |= group << (index * GROUP)
    return value


def simulator(cells, drivers):
    memo = {}

    def value(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top not in drivers:
                memo[top] = leaf_value(("port", top))
                stack.pop()
                continue
            name, pin = drivers[top]
            master, pins = cells[name]
            if not is_gate(master):
                if pin == "Q_N":
                    memo[top] = ~leaf_value(("cell", base_name(name), "Q")) & MASK
                else:
                    memo[top] = leaf_value(("cell", base_name(name), pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if directions[master].get(p) == "INPUT"}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = functions[master].get(pin)
            if function is None:
                raise SystemExit(f"cones: no function for {master} {pin}")
            values = {p: memo[n] for p, n in inputs.items()}
            if function in ("0", "1"):
                memo[top] = MASK * int(function)
            else:
                memo[top] = eval(function, {}, values) & MASK
            stack.pop()
        return memo[net]

    return value


released_ports, released_cells, released_drivers = read_netlist(released_path)
ports, cells, drivers = read_netlist(changed_path)
sign_released = simulator(released_cells, released_drivers)
sign_changed = simulator(cells, drivers)
released_registers = {base_name(n): n for n, (m, _) in released_cells.items() if is_register(m)}
print(f"cones: {len(released_registers)} registers in the released netlist, "
      f"{sum(is_register(m) for m, _ in cells.values())} in the changed one", flush=True)

# Find the new registers and those whose data input changed
new_registers = []
changed_registers = []
for name, (master, pins) in sorted(cells.items()):
    if not is_register(master):
        continue
    base = base_name(name)
    if base not in released_registers:
        new_registers.append(name)
        continue
    old_master, old_pins = released_cells[released_registers[base]]
    if sign_changed(pins["D"]) != sign_released(old_pins["D"]):
        changed_registers.append(name)
removed = sorted(set(released_registers) - {base_name(n) for n, (m, _) in cells.items() if is_register(m)})
if removed:
    raise SystemExit(f"cones: registers removed by the change: {removed[:5]}")

# Check that clock gates and outputs keep their logic
for name, (master, pins) in sorted(cells.items()):
    if "lgcp" in master:
        old = released_cells.get(name)
        if old is None or sign_changed(pins["GATE"]) != sign_released(old[1]["GATE"]):
            raise SystemExit(f"cones: clock gate {name} changed, which this script does not copy")
for port, kind in ports.items():
    if kind == "output":
        for net in [n for n in drivers if n == port or n.startswith(port + "[")]:
            if sign_changed(net) != sign_released(net):
                raise SystemExit(f"cones: output {net} changed, which this script does not copy")

# Index the released logic that the routed database still holds, with the loads on each net
# Repair keeps the name of a driver's net when it buffers or resizes, so such a net still carries its function.
routed_loads = {}
in_nets = False
net = None
for line in open(routed_path):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets:
        words = line.split("+")[0]
        if line.lstrip().startswith("- "):
            net = line.split()[1].replace("\\", "")
            routed_loads[net] = -1
        elif net is None or line.lstrip().startswith(("+", "NEW")):
            net = None
            continue
        routed_loads[net] += len(re.findall(r"\(\s*\S+\s+\S+\s*\)", words))
        if "+" in line:
            net = None
released_logic = {}
for net, (name, _) in sorted(released_drivers.items()):
    if is_gate(released_cells[name][0]) and net in routed_loads:
        released_logic.setdefault(sign_released(net), []).append(net)
print(f"cones: {len(routed_loads)} nets in the routed database, {len(released_logic)} released gate functions among them",
      flush=True)

# Collect the gates of the cones, down to registers, ports and released logic
# A released net is reused only while its loads stay within the library's fanout limit of 8.
MAX_FANOUT = 8
blocked = set()
while True:
    cone = []
    seen = set()
    reused = {}
    stack = [cells[r][1]["D"] for r in new_registers + changed_registers]
    while stack:
        net = stack.pop()
        if net not in drivers:
            continue
        if is_gate(cells[drivers[net][0]][0]) and sign_changed(net) in released_logic:
            choices = [n for n in released_logic[sign_changed(net)] if n not in blocked]
            if choices:
                reused[net] = min(choices, key=lambda n: routed_loads[n])
                continue
        name, _ = drivers[net]
        master, pins = cells[name]
        if not is_gate(master) or name in seen:
            continue
        seen.add(name)
        cone.append(name)
        stack.extend(n for p, n in pins.items() if directions[master].get(p) == "INPUT")
    added = collections.Counter()
    for name in cone:
        master, pins = cells[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT" and net in reused:
                added[reused[net]] += 1
    for r in new_registers + changed_registers:
        if cells[r][1]["D"] in reused:
            added[reused[cells[r][1]["D"]]] += 1
    over = {n for n, count in added.items() if routed_loads[n] + count > MAX_FANOUT}
    if not over:
        break
    blocked |= over
cone.sort()
print(f"cones: {len(blocked)} released nets left alone for their fanout", flush=True)


# Say where each net of the copy comes from in the routed database
def source(net):
    if net not in drivers:
        if ports.get(net.split("[")[0]) != "input":
            raise SystemExit(f"cones: net {net} has no driver")
        return ["port", net]
    if net in reused:
        return ["net", reused[net]]
    name, pin = drivers[net]
    master, _ = cells[name]
    if name in seen:
        return ["cone", net]
    if name in new_registers:
        return ["new", name, pin]
    if is_register(master):
        return ["register", released_registers[base_name(name)], pin]
    return ["cell", name, pin]


# Pick, for each new register, the released registers of the same clock and reset
def siblings(name):
    pins = cells[name][1]
    clock = sign_changed(pins["CLK"])
    reset = sign_changed(pins["RESET_B"])
    found = []
    for other, (master, other_pins) in cells.items():
        if is_register(master) and other not in new_registers and \
                sign_changed(other_pins["CLK"]) == clock and sign_changed(other_pins["RESET_B"]) == reset:
            found.append(released_registers[base_name(other)])
    if not found:
        raise SystemExit(f"cones: no released register shares the clock and reset of {name}")
    return sorted(found)


# Write the patch as Tcl lists
def tcl(item):
    if isinstance(item, list):
        return "{" + " ".join(tcl(x) for x in item) + "}"
    return "{" + item + "}"


with open(out_path, "w") as out:
    out.write("# Generated by flow/change_cones.py from the released and changed netlists\n")
    out.write("set new_registers {\n")
    for name in new_registers:
        pins = cells[name][1]
        out.write("    " + tcl([name, cells[name][0], pins["Q"], source(pins["D"]), siblings(name)]) + "\n")
    out.write("}\nset changed_registers {\n")
    for name in changed_registers:
        out.write("    " + tcl([released_registers[base_name(name)], source(cells[name][1]["D"])]) + "\n")
    out.write("}\nset cone_gates {\n")
    for name in cone:
        master, pins = cells[name]
        out.write("    " + tcl([name, master, [x for pin, net in sorted(pins.items()) for x in (pin, source(net))]]) + "\n")
    out.write("}\n")
print(f"cones: {len(new_registers)} new registers, {len(changed_registers)} changed, {len(cone)} gates in their cones, "
      f"{len(reused)} released nets reused")
for name in new_registers:
    print(f"cones: new {name}")
for name in changed_registers:
    print(f"cones: changed {name}")
